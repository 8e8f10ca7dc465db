#!/usr/bin/env python3
import argparse
import math
import re
import sys

MIN_JOIN = 0.95
NEAR_PS = 30.0
PERCENTILES = (1, 5, 50, 95, 99)
HOLD_CHECKS = ("hold", "output hold")


class Unreadable(Exception):
    pass


def plain(name):
    # The router escapes brackets and dots of an instance name, sign-off writes them bare.
    return name.replace("\\", "")


def read_text(path):
    try:
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"{path}: {error}")
    if not text:
        raise Unreadable(f"{path}: empty")
    if not text.endswith("\n"):
        raise Unreadable(f"{path}: last line has no end, the file may be cut short")
    return text.splitlines()


def number(text, path, line_number):
    try:
        value = float(text)
    except ValueError:
        raise Unreadable(f"{path}:{line_number}: '{text}' is no number")
    if not math.isfinite(value):
        raise Unreadable(f"{path}:{line_number}: '{text}' is no finite number")
    return value


def add(table, raw, slack, path, line_number):
    # Two names that differ only by escapes count as the same endpoint, and are refused as a repeat.
    name = plain(raw)
    if name in table:
        raise Unreadable(f"{path}:{line_number}: endpoint {raw} appears twice")
    table[name] = slack


def read_flow(path):
    lines = read_text(path)
    if lines[0] != "endpoint\tslack_ps":
        raise Unreadable(f"{path}:1: header is not 'endpoint<TAB>slack_ps'")
    table = {}
    for line_number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 2 or not fields[0]:
            raise Unreadable(f"{path}:{line_number}: expected endpoint and slack, got {line!r}")
        add(table, fields[0], number(fields[1], path, line_number), path, line_number)
    if not table:
        raise Unreadable(f"{path}: no endpoint")
    return table


def read_signoff(path):
    # Every line of the table is checked for its shape, so that a line cut short anywhere is caught. Sign-off
    # closes a complete table with a line 'end'.
    lines = read_text(path)
    if lines[-1] != "end":
        raise Unreadable(f"{path}:{len(lines)}: the table does not close with 'end', it may be cut short")
    table, kinds = {}, {}
    reference = "none"
    for line_number, line in enumerate(lines[:-1], start=1):
        fields = line.split("\t")
        if len(fields) < 2 or not re.fullmatch(r"[a-z_]+", fields[0]):
            raise Unreadable(f"{path}:{line_number}: unreadable line {line!r}")
        if fields[0] == "reference":
            reference = " ".join(fields[1:])
        if fields[0] != "slack":
            continue
        if len(fields) != 7 or fields[1] not in ("min", "max") or not fields[5]:
            raise Unreadable(f"{path}:{line_number}: unreadable slack line {line!r}")
        slack = number(fields[4], path, line_number)
        if fields[1] != "min" or fields[2] not in HOLD_CHECKS:
            continue
        add(table, fields[5], slack * 1000.0, path, line_number)
        kinds[fields[2]] = kinds.get(fields[2], 0) + 1
    if not table:
        raise Unreadable(f"{path}: no hold line")
    return table, kinds, reference


def percentile(ordered, share):
    position = (len(ordered) - 1) * share / 100.0
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def endpoint_class(name):
    if "/" not in name:
        return "port"
    pin = name.rsplit("/", 1)[1]
    return pin if pin in ("D", "SI", "ENA") else "macro or partition pin"


def summary(label, spread):
    if not spread:
        print(f"{label}: no endpoint")
        return
    ordered = sorted(spread)
    cells = [f"min {ordered[0]:.2f}"]
    cells += [f"p{share} {percentile(ordered, share):.2f}" for share in PERCENTILES]
    cells.append(f"max {ordered[-1]:.2f}")
    print(f"{label} ({len(ordered)} endpoints): " + ", ".join(cells))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flow", help="flow table, endpoint<TAB>slack_ps")
    parser.add_argument("signoff", help="sign-off's sta.tsv of mode func at corner FF")
    parser.add_argument("--listed", type=int, default=10, help="endpoints listed at each end of the spread")
    parser.add_argument("--joined", help="also write the joined endpoints to this file")
    arguments = parser.parse_args()

    try:
        flow = read_flow(arguments.flow)
        signoff, kinds, reference = read_signoff(arguments.signoff)
    except Unreadable as error:
        print(f"hold_spread: {error}", file=sys.stderr)
        return 2

    # JOIN
    joined = sorted(set(flow) & set(signoff))
    flow_only = sorted(set(flow) - set(signoff))
    signoff_only = sorted(set(signoff) - set(flow))
    share = len(joined) / len(signoff)
    print(f"flow table: {arguments.flow} ({len(flow)} endpoints)")
    print(f"sign-off: {arguments.signoff} ({len(signoff)} endpoints: "
          + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())) + ")")
    print(f"sign-off's port delays from: {reference}")
    print(f"joined {len(joined)} ({100 * share:.2f}% of sign-off's), flow only {len(flow_only)}, "
          f"sign-off only {len(signoff_only)}")
    for label, names in (("flow only", flow_only), ("sign-off only", signoff_only)):
        for name in names[:5]:
            print(f"  {label}: {name}")

    # SPREAD
    # d is the flow's slack less sign-off's, in ps. Above zero the flow reads more hold slack than sign-off does,
    # which a repair margin must cover; below zero it reads less.
    spread = {name: flow[name] - signoff[name] for name in joined}
    print("d = flow - sign-off, ps")
    summary("all", list(spread.values()))
    near = [name for name in joined if signoff[name] < NEAR_PS]
    summary(f"sign-off under {NEAR_PS:.0f} ps", [spread[name] for name in near])
    classes = {}
    for name in joined:
        classes.setdefault(endpoint_class(name), []).append(spread[name])
    for label in sorted(classes):
        summary(f"  {label}", classes[label])

    lists = (
        ("most negative d (flow reads less slack)", joined, 1),
        ("most positive d (flow reads more slack)", joined, -1),
        (f"most positive d with sign-off under {NEAR_PS:.0f} ps", near, -1),
    )
    for label, names, sign in lists:
        print(f"{arguments.listed} {label}: d, flow, sign-off (ps), endpoint")
        for name in sorted(names, key=lambda name: (sign * spread[name], name))[:arguments.listed]:
            print(f"  {spread[name]:8.2f} {flow[name]:8.2f} {signoff[name]:8.2f}  {name}")

    if arguments.joined:
        with open(arguments.joined, "w", encoding="utf-8") as handle:
            handle.write("endpoint\tflow_ps\tsignoff_ps\td_ps\n")
            for name in joined:
                handle.write(f"{name}\t{flow[name]:.3f}\t{signoff[name]:.3f}\t{spread[name]:.3f}\n")

    if share < MIN_JOIN:
        print(f"hold_spread: only {len(joined)} of sign-off's {len(signoff)} endpoints joined, "
              f"below {100 * MIN_JOIN:.0f}%", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
