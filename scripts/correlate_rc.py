#!/usr/bin/env python3
# ------------------------------------------------------------------
# correlate_rc.py    Per-layer wire RC fitted to OpenRCX extraction
# ------------------------------------------------------------------

import argparse
import re
import sys
import textwrap

SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]

# A layer with less of the routed wire than this is not fitted, and
# keeps the value it had, because a few nets cannot pin down its
# coefficient.
MIN_SHARE = 0.005


class Nets:
    def __init__(self, path):
        self.database = ""
        self.resistance_unit = None
        self.capacitance_unit = None
        self.rows = []
        columns = None
        with open(path) as table:
            for line in table:
                line = line.strip()
                if line.startswith("# database "):
                    self.database = line.split(None, 2)[2]
                elif line.startswith("# units "):
                    words = line.split()
                    self.resistance_unit = float(words[3])
                    self.capacitance_unit = float(words[5])
                elif line.startswith("net,"):
                    columns = line.split(",")
                elif line and not line.startswith("#"):
                    if columns is None:
                        sys.exit(f"{path}: no column line")
                    fields = line.split(",")
                    if len(fields) != len(columns):
                        sys.exit(f"{path}: bad row: {line}")
                    lengths = {name: float(value) for name, value in zip(columns[5:], fields[5:])}
                    self.rows.append({
                        "type": fields[1],
                        "resistance": float(fields[2]),
                        "via": float(fields[3]),
                        "capacitance": float(fields[4]),
                        "lengths": lengths,
                    })
        if columns is None or self.resistance_unit is None:
            sys.exit(f"{path}: not a net table from correlate_extract.tcl")
        if not self.rows:
            sys.exit(f"{path}: no routed nets")
        self.layers = [name for name in columns[5:] if name in SIGNAL_LAYERS]

    def lengths(self, kinds=("signal", "clock")):
        totals = {layer: 0.0 for layer in self.layers}
        for row in self.rows:
            if row["type"] in kinds:
                for layer in self.layers:
                    totals[layer] += row["lengths"][layer]
        return totals

    def shares(self):
        totals = self.lengths()
        whole = sum(totals.values())
        if whole <= 0:
            sys.exit("no routed wire on M1 to M7")
        return {layer: totals[layer] / whole for layer in self.layers}


# ------------------------------------------------------------------
# Least squares
# ------------------------------------------------------------------

def invert(matrix):
    size = len(matrix)
    rows = [matrix[i][:] + [1.0 if i == j else 0.0 for j in range(size)] for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda i: abs(rows[i][column]))
        if abs(rows[pivot][column]) < 1e-12:
            sys.exit("the fit is singular: a fitted layer carries no wire")
        rows[column], rows[pivot] = rows[pivot], rows[column]
        scale = rows[column][column]
        rows[column] = [value / scale for value in rows[column]]
        for i in range(size):
            if i != column and rows[i][column]:
                factor = rows[i][column]
                rows[i] = [a - factor * b for a, b in zip(rows[i], rows[column])]
    return [row[size:] for row in rows]


# A net strays from the per-layer model by more the longer it is, so
# each net is weighted by the inverse of its routed length, which also
# keeps each layer's total. Unweighted, the few long nets set the
# coefficients, and M5 came out 10% under its single-layer nets.
def least_squares(samples, layers):
    """Coefficients per layer without intercept, their standard errors
    and R squared."""
    size = len(layers)
    normal = [[0.0] * size for _ in range(size)]
    right = [0.0] * size
    weighted = []
    for lengths, target in samples:
        x = [lengths[layer] for layer in layers]
        weight = 1.0 / sum(x)
        weighted.append((x, target, weight))
        for i in range(size):
            if x[i]:
                right[i] += weight * x[i] * target
                for j in range(size):
                    normal[i][j] += weight * x[i] * x[j]
    inverse = invert(normal)
    coefficients = [sum(inverse[i][j] * right[j] for j in range(size)) for i in range(size)]

    total_weight = sum(weight for _, _, weight in weighted)
    mean = sum(weight * target for _, target, weight in weighted) / total_weight
    residual = 0.0
    spread = 0.0
    for x, target, weight in weighted:
        predicted = sum(c * length for c, length in zip(coefficients, x))
        residual += weight * (target - predicted) ** 2
        spread += weight * (target - mean) ** 2
    variance = residual / max(len(weighted) - size, 1)
    errors = [(variance * inverse[i][i]) ** 0.5 for i in range(size)]
    return (dict(zip(layers, coefficients)), dict(zip(layers, errors)),
            1.0 - residual / spread if spread else 0.0)


def fit(nets, fixed, min_share=MIN_SHARE):
    """Unit R (ohm/um) and C (fF/um) of each layer from the net totals.

    Layers below min_share take their value from fixed, a dict of
    layer to (R, C), and that part is taken off each net first.
    """
    shares = nets.shares()
    fitted = [layer for layer in nets.layers if shares[layer] >= min_share]
    held = [layer for layer in nets.layers if layer not in fitted]
    for layer in held:
        if layer not in fixed:
            sys.exit(f"{layer} carries too little wire to fit and has no value to keep")

    resistance_samples = []
    capacitance_samples = []
    for row in nets.rows:
        lengths = row["lengths"]
        if not any(lengths[layer] for layer in fitted):
            continue
        held_r = sum(fixed[layer][0] * lengths[layer] for layer in held)
        held_c = sum(fixed[layer][1] * lengths[layer] for layer in held)
        if row["resistance"] > 0:
            resistance_samples.append((lengths, row["resistance"] - row["via"] - held_r))
        capacitance_samples.append((lengths, row["capacitance"] - held_c))

    resistance, resistance_errors, resistance_r2 = least_squares(resistance_samples, fitted)
    capacitance, capacitance_errors, capacitance_r2 = least_squares(capacitance_samples, fitted)
    values = {layer: fixed[layer] for layer in held}
    errors = {}
    for layer in fitted:
        if resistance[layer] <= 0 or capacitance[layer] <= 0:
            sys.exit(f"{layer} fits to R {resistance[layer]:.4g} ohm/um, C {capacitance[layer]:.4g} fF/um")
        values[layer] = (resistance[layer], capacitance[layer])
        errors[layer] = (resistance_errors[layer], capacitance_errors[layer])
    return {
        "values": values,
        "errors": errors,
        "fitted": fitted,
        "held": held,
        "shares": shares,
        "nets": len(capacitance_samples),
        "resistance_r2": resistance_r2,
        "capacitance_r2": capacitance_r2,
    }


def wire_average(nets, kind):
    """Extracted R, vias included, and C of one kind of net over its
    routed length, for estimates that see neither layers nor vias.
    """
    resistance = capacitance = resistance_length = capacitance_length = 0.0
    for row in nets.rows:
        if row["type"] != kind:
            continue
        length = sum(row["lengths"][layer] for layer in nets.layers)
        if row["resistance"] > 0:
            resistance += row["resistance"]
            resistance_length += length
        capacitance += row["capacitance"]
        capacitance_length += length
    if not resistance_length or not capacitance_length:
        return None
    return resistance / resistance_length, capacitance / capacitance_length


# ------------------------------------------------------------------
# Platform values
# ------------------------------------------------------------------

def read_rc_file(path):
    """Layer values and via lines of a set_layer_rc file, as written."""
    layers = {}
    vias = []
    with open(path) as source:
        for line in source:
            match = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
            if match:
                layers[match.group(1)] = (float(match.group(2)), float(match.group(3)))
            elif re.match(r"\s*set_layer_rc\s+-via\s", line):
                vias.append(line.strip())
    return layers, vias


def write_layer_rc(path, nets, result, averages, vias, database):
    resistance_unit = nets.resistance_unit
    capacitance_unit = nets.capacitance_unit / 1e-15
    note = (f"Written by make layer-rc, never by hand. Resistance in the Liberty units per um "
            f"(kohm/um) and capacitance in fF/um. Fitted over {result['nets']:,} routed nets, "
            f"R squared {result['resistance_r2']:.3f} for resistance and "
            f"{result['capacitance_r2']:.3f} for capacitance.")
    if result["held"]:
        kept = " and ".join(result["held"])
        verbs = ("carries", "keeps") if len(result["held"]) == 1 else ("carry", "keep")
        note += f" {kept} {verbs[0]} too little wire to fit and {verbs[1]} the platform's values."
    lines = [
        "# ------------------------------------------------------------------",
        f"# {path.split('/')[-1]}    Generated by scripts/correlate_rc.py from {database}",
        "# ------------------------------------------------------------------",
        "#",
    ] + ["# " + line for line in textwrap.wrap(note, 68)]
    lines += [
        "",
        "# ------------------------------------------------------------------",
        "# Layers",
        "# ------------------------------------------------------------------",
        "",
    ]
    for layer in nets.layers:
        r, c = result["values"][layer]
        lines.append(f"set_layer_rc -layer {layer} -resistance {r / resistance_unit:.5E} "
                     f"-capacitance {c / capacitance_unit:.5E}   ;# {100 * result['shares'][layer]:4.1f}% of wire")
    lines += [
        "",
        "# ------------------------------------------------------------------",
        "# Wire averages",
        "# ------------------------------------------------------------------",
        "",
        "# Each kind of net's extracted R, vias included, and C over its",
        "# routed length",
    ]
    for kind in ("signal", "clock"):
        r, c = averages[kind]
        lines.append(f"set_wire_rc -{kind:<6} -resistance {r / resistance_unit:.5E} -capacitance {c / capacitance_unit:.5E}")
    lines += [
        "",
        "# ------------------------------------------------------------------",
        "# Vias, the platform's",
        "# ------------------------------------------------------------------",
        "",
    ] + vias
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Fit per-layer wire RC to an OpenRCX extraction")
    parser.add_argument("--nets", required=True, help="net table from correlate_extract.tcl")
    parser.add_argument("--platform-rc", required=True, help="the platform's setRC.tcl")
    parser.add_argument("--database", required=True, help="routed database, as named in the banner")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    nets = Nets(args.nets)
    platform, vias = read_rc_file(args.platform_rc)
    if not vias:
        sys.exit(f"{args.platform_rc}: no via resistances")
    fixed = {layer: (r * nets.resistance_unit, c * nets.capacitance_unit / 1e-15)
             for layer, (r, c) in platform.items()}
    result = fit(nets, fixed)
    averages = {}
    for kind in ("signal", "clock"):
        averages[kind] = wire_average(nets, kind)
        if averages[kind] is None:
            sys.exit(f"no routed {kind} nets")

    print(f"{'layer':<6} {'share':>7} {'R ohm/um':>9} {'platform':>9} {'C fF/um':>9} {'platform':>9}")
    for layer in nets.layers:
        r, c = result["values"][layer]
        base_r, base_c = fixed.get(layer, (float("nan"), float("nan")))
        note = "" if layer in result["fitted"] else "  kept"
        print(f"{layer:<6} {100 * result['shares'][layer]:6.1f}% {r:9.3f} {base_r:9.3f} {c:9.4f} {base_c:9.4f}{note}")
    for kind in ("signal", "clock"):
        r, c = averages[kind]
        print(f"{kind:<6} {'':7} {r:9.3f} {'':9} {c:9.4f}")
    print(f"nets {result['nets']}  R squared {result['resistance_r2']:.3f} resistance, "
          f"{result['capacitance_r2']:.3f} capacitance")

    write_layer_rc(args.output, nets, result, averages, vias, args.database)
    print(f"wrote {args.output}")


if __name__ == "__main__":
    main()
