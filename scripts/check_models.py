#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_models.py
# Timing models against the flat routed block
# ----------------------------------------------------------------------

import argparse
import sys

# A model time may differ from the flat figure by at most 5 ps either
# way. That is below the block's own hold slack at FF (7.0 ps in run r5,
# 13.0 ps after recovery in run r6),
# so a model that passes cannot hide a hold miss of the flat block from
# the level above, and it is a sixth of the setup uncertainty. Pin
# capacitance may differ by 5 %, which moves the delay of a driver at
# the level above by well under a picosecond at these loads.
TIME_TOLERANCE_PS = 5.0
CAPACITANCE_TOLERANCE = 0.05

# Pins of the comparison table, a few of each interface
TABLE = [
    ("tog_valid", "setup"), ("tog_valid", "hold"),
    ("tog_word[127]", "setup"), ("tog_word[127]", "hold"),
    ("tog_ready", "output_late"), ("tog_ready", "output_early"),
    ("ft_ready", "setup"), ("ft_ready", "hold"),
    ("ft_valid", "output_late"), ("ft_valid", "output_early"),
    ("ft_total[31]", "output_late"), ("ft_total[31]", "output_early"),
    ("dr_ready", "setup"), ("dr_ready", "hold"),
    ("dr_valid", "output_late"), ("dr_valid", "output_early"),
    ("dr_data[63]", "output_late"), ("dr_data[63]", "output_early"),
    ("s_axi_awvalid", "setup"), ("s_axi_awvalid", "hold"),
    ("s_axi_wdata[31]", "setup"), ("s_axi_wdata[31]", "hold"),
    ("s_axi_rdata[0]", "output_late"), ("s_axi_rdata[0]", "output_early"),
    ("s_axi_bvalid", "output_late"), ("s_axi_bvalid", "output_early"),
    ("clk_core", "capacitance"), ("clk_cfg", "capacitance"),
]

LABELS = {"setup": "setup", "hold": "hold", "output_late": "clock to output, late",
          "output_early": "clock to output, early", "capacitance": "capacitance (fF)"}

# Binding edge of each check: the larger value, or the smaller for the
# early clock to output
WORST = {"setup": max, "hold": max, "output_late": max, "output_early": min, "capacitance": max}


class Unreadable(Exception):
    pass


def read_figures(path):
    """Figures of model_timing.tcl, keyed by check, pin, clock and edge."""
    figures, notes, header = {}, [], None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "#":
            header = line[1:].strip()
        elif words[0] == "latency" and len(words) == 6:
            clock, count, early, mean, late = words[1], int(words[2]), *(float(w) for w in words[3:])
            notes.append(f"{clock} insertion at {count} registers: earliest {early:.1f}, mean {mean:.1f}, "
                         f"latest {late:.1f} ps")
        elif words[0] == "crossing" and len(words) == 5:
            setup, hold = float(words[3]), float(words[4])
            notes.append(f"{words[1]} to {words[2]}: setup slack {setup:.1f}, hold slack {hold:.1f} ps, "
                         f"without uncertainty")
        elif words[0] == "capacitance" and len(words) == 6:
            figures[("capacitance", words[1], "-", "-")] = float(words[5])
        elif words[0] in ("setup", "hold", "output_late", "output_early") and len(words) in (5, 6):
            figures[tuple(words[:4])] = float(words[4])
            if words[5:] == ["macro"]:
                notes.append(f"{words[1]} {words[0]} {words[3]} against {words[2]} rests on a typical-only macro view")
            elif words[5:]:
                raise Unreadable(f"{path}: unread line '{line.strip()}'")
        else:
            raise Unreadable(f"{path}: unread line '{line.strip()}'")
    if header is None or not figures:
        raise Unreadable(f"{path}: no header or no figures")
    return figures, notes, header


def compare(flat, model):
    rows, faults = [], []
    for key in sorted(set(model) | set(flat)):
        kind, pin, clock, edge = key
        where = f"{pin} {kind}" + (f" {edge} against {clock}" if clock != "-" else "")
        if key not in model:
            faults.append(f"{where}: flat {flat[key]:.2f}, nothing in the model")
            continue
        if key not in flat:
            faults.append(f"{where}: model {model[key]:.2f}, nothing in the flat block")
            continue
        gap = model[key] - flat[key]
        limit = CAPACITANCE_TOLERANCE * abs(flat[key]) if kind == "capacitance" else TIME_TOLERANCE_PS
        rows.append((key, model[key], flat[key], gap))
        if abs(gap) > limit:
            faults.append(f"{where}: model {model[key]:.2f}, flat {flat[key]:.2f}, gap {gap:+.2f}")
    return rows, faults


def binding(rows, pin, kind):
    """Model, flat, gap and clock of the binding edge of one check."""
    found = [(flat, model, gap, key[2]) for key, model, flat, gap in rows if key[0] == kind and key[1] == pin]
    if not found:
        return None
    return WORST[kind](found, key=lambda row: row[0])


def main():
    parser = argparse.ArgumentParser(description="Compares the timing models of the block with its flat timing.")
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "FLAT", "MODEL"),
                        help="corner name, and the figures of model_timing.tcl for the flat block and the model")
    args = parser.parse_args()

    results = {}
    try:
        for name, flat_path, model_path in args.corner:
            flat, notes, flat_source = read_figures(flat_path)
            model, _, model_source = read_figures(model_path)
            results[name] = (flat_source, model_source, notes) + compare(flat, model)
    except (OSError, Unreadable, ValueError) as error:
        print(f"FAIL cannot compare the models: {error}")
        return 2

    failed = False
    for name, (flat_source, model_source, notes, rows, faults) in results.items():
        print(f"corner {name}")
        print(f"  {flat_source}")
        print(f"  {model_source}")
        for note in notes:
            print(f"  {note}")
        for kind, label in LABELS.items():
            gaps = [row[3] for row in rows if row[0][0] == kind]
            if gaps:
                print(f"  {len(gaps):4d} {label:24s} gaps {min(gaps):+7.2f} to {max(gaps):+7.2f}")
        for fault in faults:
            print(f"FAIL {name} {fault}")
        failed = failed or bool(faults)

    print()
    print(f"tolerance {TIME_TOLERANCE_PS:.0f} ps, capacitance {100 * CAPACITANCE_TOLERANCE:.0f} %; "
          f"times in ps at the binding edge, gap = model - flat")
    heading = f"{'pin':16s} {'check':24s} {'clock':9s}"
    for name in results:
        heading += f" {name + ' model':>9s} {name + ' flat':>9s} {'gap':>6s}"
    print(heading)
    for pin, kind in TABLE:
        clock, cells = "-", ""
        for name, result in results.items():
            picked = binding(result[3], pin, kind)
            if picked is None:
                cells += f" {'--':>9s} {'--':>9s} {'--':>6s}"
                continue
            flat, model, gap, clock = picked
            cells += f" {model:9.2f} {flat:9.2f} {gap:+6.2f}"
        print(f"{pin:16s} {LABELS[kind]:24s} {clock:9s}{cells}")

    print("FAIL models" if failed else "pass models")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
