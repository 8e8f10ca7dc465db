#!/usr/bin/env python3
import argparse
import contextlib
import io
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import simulate  # noqa: E402

TOP = "dtc_queue_ram_tb"
PASS_LINE = "QUEUE RAM PASS"
FAIL_MARK = "QUEUE RAM FAIL"
EXIT_MARK = "simulate: the simulator exited with "
KINDS = ("killed", "equivalent")


# MUTANT LIST
# Each mutant is a block of lines: mutant NAME, an optional kind, reason TEXT, then one or more find and replace
# pairs. In find and replace text, \n stands for a line break and leading blanks are not part of the text.
def read_mutants(path):
    mutants = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        key, _, value = line.partition(" ")
        value = value.strip().replace("\\n", "\n")
        if key == "mutant":
            mutants.append({"name": value, "kind": "killed", "reason": "", "edits": [], "line": number})
            continue
        if not mutants:
            raise SystemExit(f"{path}:{number}: '{key}' before the first mutant")
        mutant = mutants[-1]
        if key == "kind" and value in KINDS:
            mutant["kind"] = value
        elif key == "reason":
            mutant["reason"] = value
        elif key == "find":
            mutant["edits"].append([value, None])
        elif key == "replace" and mutant["edits"] and mutant["edits"][-1][1] is None:
            mutant["edits"][-1][1] = value
        else:
            raise SystemExit(f"{path}:{number}: cannot read '{line}'")

    names = set()
    for mutant in mutants:
        where = f"{path}:{mutant['line']}: mutant {mutant['name']}"
        if not mutant["name"] or mutant["name"] in names:
            raise SystemExit(f"{where}: the name is empty or given twice")
        if not mutant["reason"]:
            raise SystemExit(f"{where}: no reason")
        if not mutant["edits"] or any(replace is None for _, replace in mutant["edits"]):
            raise SystemExit(f"{where}: a find without its replace, or no edit")
        names.add(mutant["name"])
    if not mutants:
        raise SystemExit(f"{path}: no mutant")
    return mutants


# Every find text must stand exactly once in the design, so that a list which no longer fits the RTL stops the run.
def mutate(text, mutant):
    for find, replace in mutant["edits"]:
        count = text.count(find)
        if count != 1:
            raise SystemExit(f"mutant {mutant['name']}: the text {find!r} stands {count} times in the design")
        text = text.replace(find, replace)
    return text


# BENCH RUN
# The outcome is pass (exit 0 and the pass line), fail (a nonzero exit with the bench's own failure line) or broken
# (anything else: no simulator, a compile error, a time-out, a log that cannot be read).
def run_bench(work, design, macros, bench, timeout):
    output = io.StringIO()
    with contextlib.redirect_stdout(output):
        passed = simulate.run(work, TOP, PASS_LINE, [str(design)] + macros + [bench], timeout=timeout)
    messages = output.getvalue().splitlines()
    log = Path(work) / f"{TOP}.log"
    lines = log.read_text().splitlines() if log.is_file() else []
    failures = [line[line.index(FAIL_MARK):] for line in lines if FAIL_MARK in line]
    exited = any(line.startswith(EXIT_MARK) and not line.startswith(EXIT_MARK + "0") for line in messages)
    if passed and not failures:
        return "pass", next((line for line in lines if line.startswith("queue ram: ")), PASS_LINE)
    if not passed and failures and exited and not any(line.strip() == PASS_LINE for line in lines):
        return "fail", failures[0]
    return "broken", " | ".join(messages[-3:]) or f"see {log}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--mutants", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=60)
    options = parser.parse_args()

    design = Path(options.design)
    for path in [design, Path(options.bench), Path(options.mutants)] + [Path(macro) for macro in options.macros]:
        if not path.is_file():
            raise SystemExit(f"queue ram mutants: missing {path}")
    text = design.read_text()
    mutants = read_mutants(options.mutants)
    mutated = {mutant["name"]: mutate(text, mutant) for mutant in mutants}
    work = Path(options.work)
    macros = [str(Path(macro).resolve()) for macro in options.macros]
    bench = str(Path(options.bench).resolve())

    # The unmutated file first, through the same steps
    original = work / "original"
    original.mkdir(parents=True, exist_ok=True)
    (original / design.name).write_text(text)
    outcome, detail = run_bench(original, (original / design.name).resolve(), macros, bench, options.timeout)
    print(f"original: {outcome}: {detail}")
    if outcome != "pass":
        print(f"queue ram mutants: FAIL, the unmutated {design} does not pass the bench, see {original}")
        return 1

    # Mutants
    results = []
    problems = []
    for mutant in mutants:
        folder = work / mutant["name"]
        folder.mkdir(parents=True, exist_ok=True)
        copy = folder / design.name
        copy.write_text(mutated[mutant["name"]])
        outcome, detail = run_bench(folder, copy.resolve(), macros, bench, options.timeout)
        if mutant["kind"] == "killed":
            verdict = {"fail": "killed", "pass": "SURVIVED"}.get(outcome, "BROKEN")
        else:
            verdict = {"pass": "equivalent, passes"}.get(outcome, "EQUIVALENT BUT " + outcome.upper())
        if verdict not in ("killed", "equivalent, passes"):
            problems.append(f"{mutant['name']} ({verdict})")
        results.append(f"{mutant['name']}\t{verdict}\t{detail}")
        print(f"mutant {mutant['name']}: {verdict}: {detail}")
    (work / "results.tsv").write_text("\n".join(results) + "\n")

    killable = [mutant for mutant in mutants if mutant["kind"] == "killed"]
    killed = sum(1 for line in results if line.split("\t")[1] == "killed")
    equivalent = sum(1 for line in results if line.split("\t")[1] == "equivalent, passes")
    print(f"queue ram mutants: {killed} of {len(killable)} killed, {equivalent} of {len(mutants) - len(killable)} "
          "equivalent mutants pass")
    if problems:
        print("queue ram mutants: FAIL: " + ", ".join(problems))
        return 1
    print("QUEUE RAM MUTANTS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
