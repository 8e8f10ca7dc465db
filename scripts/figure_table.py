import argparse
import json
import sys

# FIGURES
# Sign-off figures by row, with their unit and the scale from the report's unit.
ROWS = [
    ("setup SS func (ps)", "setup_slack_func_SS_ns", 1000.0),
    ("setup TT func (ps)", "setup_slack_func_TT_ns", 1000.0),
    ("setup FF func (ps)", "setup_slack_func_FF_ns", 1000.0),
    ("setup SS shift (ps)", "setup_slack_shift_SS_ns", 1000.0),
    ("hold SS func (ps)", "hold_slack_func_SS_ns", 1000.0),
    ("hold TT func (ps)", "hold_slack_func_TT_ns", 1000.0),
    ("hold FF func (ps)", "hold_slack_func_FF_ns", 1000.0),
    ("hold FF shift (ps)", "hold_slack_shift_FF_ns", 1000.0),
    ("clock latency (ps)", "clock_latency_ns", 1000.0),
    ("clock skew (ps)", "clock_skew_ns", 1000.0),
    ("static drop (%)", "ir_drop_pct", 1.0),
    ("wire length (um)", "wire_length_um", 1.0),
    ("M7 wire (um)", "wire_length_M7_um", 1.0),
    ("vias", "vias", 1.0),
    ("std-cell area (um2)", "cell_area_um2", 1.0),
    ("die (um2)", "die_area_um2", 1.0),
    ("die width (um)", "die_width_um", 1.0),
    ("die height (um)", "die_height_um", 1.0),
    ("utilization (%)", "utilisation_pct", 1.0),
    ("placed cells", "placed_cells", 1.0),
    ("power (mW)", "power_mw", 1.0),
    ("clock power (mW)", "clock_power_mw", 1.0),
    ("std-cell power (mW)", None, 1.0),
]


def value(figures, key, scale):
    if key is None:
        if "power_mw" not in figures or "macro_power_mw" not in figures:
            return None
        return figures["power_mw"] - figures["macro_power_mw"]
    if key not in figures:
        return None
    return figures[key] * scale


def text(number):
    if number is None:
        return "--"
    if abs(number) >= 1000:
        return f"{number:,.0f}"
    return f"{number:.1f}" if abs(number) >= 10 else f"{number:.2f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("columns", nargs="+", help="label=path/to/report.json")
    args = parser.parse_args()

    labels, reports = [], []
    for column in args.columns:
        label, _, path = column.partition("=")
        try:
            reports.append(json.load(open(path))["figures"])
        except (OSError, KeyError, ValueError) as error:
            sys.exit(f"figure_table: cannot read {path}: {error}")
        labels.append(label)

    cells = [["figure"] + labels]
    for name, key, scale in ROWS:
        cells.append([name] + [text(value(figures, key, scale)) for figures in reports])
    widths = [max(len(row[i]) for row in cells) for i in range(len(cells[0]))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(cells[0], widths)))
    print(rule)
    for row in cells[1:]:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)))
    print(rule)


if __name__ == "__main__":
    main()
