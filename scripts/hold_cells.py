import argparse
import re
import sys

HOLD_PREFIX = "hold"
MACRO_PREFIXES = ("fakeregfile_", "dtc_part")
FILL_PREFIXES = ("FILLER",)
TAP_PREFIXES = ("TAPCELL",)
SEQUENTIAL_PREFIXES = ("SDF", "DFF", "DHL", "DLL", "ICG")

# Register-file pins by side and kind, as the kit's views name them.
MACRO_PIN_CLASSES = [
    (r"wdata_in", "regfile write data"),
    (r"wmask_in", "regfile write mask"),
    (r"waddr_in", "regfile write address"),
    (r"wen_in", "regfile write enable"),
    (r"raddr_in", "regfile read address"),
    (r"ren_in", "regfile read enable"),
]
CLASS_ORDER = [name for _, name in MACRO_PIN_CLASSES] + [
    "scan inputs", "scan enables", "functional register inputs", "clock-gate enables", "output ports",
    "partition inputs", "other", "mixed"]


class ReadError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def def_statements(path, section):
    """Yield the token lists of the '- ... ;' statements of one DEF section."""
    inside = False
    found = False
    ended = False
    tokens = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == section:
                    inside = True
                    found = True
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                ended = True
                break
            for word in words:
                tokens.append(word)
                if word == ";":
                    if tokens[0] != "-":
                        raise ReadError(f"{path}: unparsed {section} statement: {' '.join(tokens[:6])}")
                    yield tokens[1:-1]
                    tokens = []
    if not found or not ended:
        raise ReadError(f"{path}: no complete {section} section")
    if tokens:
        raise ReadError(f"{path}: unterminated {section} statement: {' '.join(tokens[:6])}")


def read_components(path):
    components = {}
    for tokens in def_statements(path, "COMPONENTS"):
        if len(tokens) < 2:
            raise ReadError(f"{path}: component without master: {tokens}")
        components[plain(tokens[0])] = tokens[1]
    if not components:
        raise ReadError(f"{path}: no components")
    return components


def read_nets(path):
    """Return {net: [(instance or 'PIN', pin)]}, the connections ahead of any '+' attribute."""
    nets = {}
    for tokens in def_statements(path, "NETS"):
        name = plain(tokens[0])
        pins = []
        index = 1
        while index < len(tokens) and tokens[index] != "+":
            if tokens[index] != "(":
                raise ReadError(f"{path}: unparsed connection in net {name}: {tokens[index:index + 4]}")
            if index + 3 >= len(tokens) or tokens[index + 3] != ")":
                raise ReadError(f"{path}: unparsed connection in net {name}: {tokens[index:index + 4]}")
            pins.append((plain(tokens[index + 1]), tokens[index + 2]))
            index += 4
        nets[name] = pins
    if not nets:
        raise ReadError(f"{path}: no nets")
    return nets


def read_lef_cells(paths):
    """Return each cell's area and the names of its output pins."""
    areas = {}
    outputs = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    outputs[macro] = set()
                elif macro and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION" and words[1].startswith("OUTPUT"):
                    outputs[macro].add(pin)
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    areas[macro] = float(words[1]) * float(words[3].rstrip(";"))
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
                    pin = None
    if not areas:
        raise ReadError("no cell sizes in the LEFs")
    return areas, outputs


def read_power(path):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            raise ReadError(f"{path}: header {header} is not {expected}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(expected):
                raise ReadError(f"{path}:{number}: unparsed line")
            try:
                power[fields[0]] = (fields[1], float(fields[5]))
            except ValueError:
                raise ReadError(f"{path}:{number}: unparsed power")
    if not power:
        raise ReadError(f"{path}: no instances")
    return power


def is_macro(master):
    return master.startswith(MACRO_PREFIXES)


def is_fill(master):
    return master.startswith(FILL_PREFIXES)


def is_tap(master):
    return master.startswith(TAP_PREFIXES)


def is_endpoint(master):
    return is_macro(master) or master.startswith(SEQUENTIAL_PREFIXES)


def classify(master, pin):
    if pin == "PORT":
        return "output ports"
    if master.startswith("fakeregfile_"):
        for pattern, name in MACRO_PIN_CLASSES:
            if re.fullmatch(pattern + r"(\[\d+\])?", plain(pin)):
                return name
        return "other"
    if master.startswith("dtc_part"):
        return "partition inputs"
    if master.startswith(("SDFH", "SDFL")):
        return {"SI": "scan inputs", "SE": "scan enables", "D": "functional register inputs"}.get(pin, "other")
    if master.startswith(("DFF", "DHL", "DLL")):
        return "functional register inputs" if pin == "D" else "other"
    if master.startswith("ICG"):
        return {"ENA": "clock-gate enables", "SE": "scan enables"}.get(pin, "other")
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--stages", nargs="+", required=True, help="NAME=DEF in flow order; the last is the layout")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--power", help="sign-off's power table of the last stage's layout; without it, no power")
    parser.add_argument("--max-cells", type=int, help="fail above this many hold-repair cells")
    parser.add_argument("--max-power-mw", type=float, help="fail unless the standard-cell power is below this")
    parser.add_argument("--out")
    args = parser.parse_args()

    stages = []
    for item in args.stages:
        if "=" not in item:
            raise ReadError(f"stage {item} is not NAME=DEF")
        stages.append(tuple(item.split("=", 1)))
    final_def = stages[-1][1]
    components = read_components(final_def)
    nets = read_nets(final_def)
    areas, outputs = read_lef_cells(args.lefs)
    power = read_power(args.power) if args.power else None

    # STAGES
    hold = {name for name in components if re.fullmatch(HOLD_PREFIX + r"\d+", name)}
    stage_of = {}
    for stage, path in stages[:-1]:
        for name in read_components(path):
            if name in hold and name not in stage_of:
                stage_of[name] = stage
    for name in hold:
        stage_of.setdefault(name, stages[-1][0])

    # ENDPOINTS
    driven = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance in hold and pin == "Y":
                driven[instance] = net
    for name in hold:
        master = components[name]
        if not master.startswith(("BUF", "HB")):
            raise ReadError(f"hold cell {name} is a {master}, not a buffer")
        if name not in driven:
            raise ReadError(f"hold cell {name} drives no net")

    # A cell's output is followed through other hold cells and through logic gates to the registers, register files,
    # partitions and ports that it reaches.
    drivers = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance != "PIN" and pin in outputs.get(components.get(instance, ""), ()):
                drivers.setdefault(instance, []).append(net)

    def endpoints(name, seen):
        found = []
        for net in drivers.get(name, []):
            for instance, pin in nets[net]:
                if instance == name:
                    continue
                if instance == "PIN":
                    found.append(("PORT", "PORT"))
                    continue
                if instance not in components:
                    raise ReadError(f"net {net} reaches {instance}, which is no component")
                master = components[instance]
                if is_endpoint(master):
                    found.append((master, pin))
                elif instance not in seen:
                    seen.add(instance)
                    found.extend(endpoints(instance, seen))
        return found

    classes = {}
    for name in hold:
        kinds = {classify(master, pin) for master, pin in endpoints(name, {name})}
        if not kinds:
            raise ReadError(f"hold cell {name} reaches no endpoint")
        classes[name] = kinds.pop() if len(kinds) == 1 else "mixed"

    # AREA AND POWER
    cell_area = 0.0
    cell_power = 0.0
    for name, master in components.items():
        if is_macro(master) or is_fill(master) or is_tap(master):
            continue
        if master not in areas:
            raise ReadError(f"no size for {master}")
        cell_area += areas[master]
    if power is not None:
        missing = [name for name in components if name not in power]
        extra = [name for name in power if name not in components]
        if missing or extra:
            raise ReadError(f"power table is not of this layout: {len(missing)} instances missing, {len(extra)} extra"
                            f" (first: {(missing + extra)[:3]})")
        for name, (master, total) in power.items():
            if master != components[name]:
                raise ReadError(f"power table gives {name} as {master}, the layout as {components[name]}")
            if not is_macro(master):
                cell_power += total

    # REPORT
    lines = [f"Hold-repair cells of {args.level}", f"layout: {final_def}",
             "stages: " + ", ".join(f"{stage} {path}" for stage, path in stages), f"power: {args.power or 'not read'}",
             f"standard-cell area {cell_area:.1f} um2 (no macros, fill or taps), standard-cell power {cell_power * 1e3:.3f} mW",
             ""]
    stage_names = [stage for stage, _ in stages]
    header = f"{'class':30s} " + " ".join(f"{stage:>12s}" for stage in stage_names) + \
        f" {'cells':>6s} {'area um2':>9s} {'area %':>7s} {'power uW':>9s}"
    lines.append(header)
    totals = {stage: 0 for stage in stage_names}
    all_area = 0.0
    all_power = 0.0
    for kind in CLASS_ORDER:
        members = [name for name in hold if classes[name] == kind]
        if not members:
            continue
        counts = {stage: sum(1 for name in members if stage_of[name] == stage) for stage in stage_names}
        area = sum(areas[components[name]] for name in members)
        total_power = sum(power[name][1] for name in members) if power is not None else 0.0
        for stage in stage_names:
            totals[stage] += counts[stage]
        all_area += area
        all_power += total_power
        lines.append(f"{kind:30s} " + " ".join(f"{counts[stage]:12d}" for stage in stage_names) +
                     f" {len(members):6d} {area:9.1f} {100 * area / cell_area:7.2f} {total_power * 1e6:9.1f}")
    lines.append(f"{'all':30s} " + " ".join(f"{totals[stage]:12d}" for stage in stage_names) +
                 f" {len(hold):6d} {all_area:9.1f} {100 * all_area / cell_area:7.2f} {all_power * 1e6:9.1f}")
    masters = {}
    for name in hold:
        masters[components[name]] = masters.get(components[name], 0) + 1
    lines.append("")
    lines.append("cells: " + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())))
    summary = f"summary {args.level} hold_cells {len(hold)} hold_area_um2 {all_area:.1f} cell_area_um2 {cell_area:.1f}"
    if power is not None:
        summary += f" cell_power_mw {cell_power * 1e3:.3f} hold_power_mw {all_power * 1e3:.3f}"
    lines.append(summary)
    failures = []
    if args.max_cells is not None:
        lines.append(f"limit: at most {args.max_cells} hold-repair cells")
        if len(hold) > args.max_cells:
            failures.append(f"{len(hold)} hold-repair cells, limit {args.max_cells}")
    if args.max_power_mw is not None:
        if power is None:
            raise ReadError("a power limit needs the power table")
        lines.append(f"limit: standard-cell power below {args.max_power_mw:.3f} mW")
        if cell_power * 1e3 >= args.max_power_mw:
            failures.append(f"standard-cell power {cell_power * 1e3:.3f} mW, limit below {args.max_power_mw:.3f} mW")
    for failure in failures:
        lines.append(f"HOLD CELLS FAIL: {failure}")
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    try:
        main()
    except (ReadError, OSError) as error:
        print(f"hold_cells: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
