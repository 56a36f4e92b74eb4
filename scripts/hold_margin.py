import argparse
import sys

CORNERS = ("slow", "typical", "fast")
CLASSES = ("input_port", "scan_data", "functional")
HEADER = ["endpoint", "class", "estimate_ns", "extracted_ns"]
NEAREST = 100
BAND = 0.05


def read_table(path):
    rows = {}
    with open(path) as table:
        lines = table.read().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise ValueError(f"{path}: first line is not the header {' '.join(HEADER)}")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            endpoint, kind, estimate, extracted = fields
            estimate, extracted = float(estimate), float(extracted)
        except ValueError:
            raise ValueError(f"{path} line {number} does not parse: {line!r}")
        if kind not in CLASSES:
            raise ValueError(f"{path} line {number} has no known class: {line!r}")
        if endpoint in rows:
            raise ValueError(f"{path} line {number} repeats endpoint {endpoint}")
        rows[endpoint] = (kind, estimate, extracted)
    return rows


def main():
    parser = argparse.ArgumentParser()
    for corner in CORNERS:
        parser.add_argument(f"--{corner}", required=True, metavar="TSV")
    parser.add_argument("--margin", type=float, required=True, help="the flow's hold margin in ns")
    args = parser.parse_args()

    tables = {}
    failures = []
    for corner in CORNERS:
        path = getattr(args, corner)
        try:
            tables[corner] = read_table(path)
        except (OSError, ValueError) as error:
            failures.append(f"{corner}: {error}")
    if failures:
        for text in failures:
            print(f"FAIL  {text}")
        return 1

    # DIFFERENCE BY CORNER AND CLASS
    # The difference is extracted minus estimate, so a negative one means extraction reads less hold slack.
    print("Hold slack, extracted minus global-route estimate (ns)")
    print()
    print(f"{'corner':<8} {'class':<11} {'ends':>6} {'worst diff':>11} {'100 worst: mean diff':>21} "
          f"{'worst diff':>11} {'worst est':>10} {'worst extr':>11}  worst difference at")
    nearest_worst = {}
    for corner in CORNERS:
        for kind in CLASSES:
            rows = [(name, estimate, extracted) for name, (row_kind, estimate, extracted)
                    in tables[corner].items() if row_kind == kind]
            if not rows:
                failures.append(f"{corner}: no {kind} endpoints")
                continue
            worst_difference, worst_name, worst_estimate = min(
                (extracted - estimate, name, estimate) for name, estimate, extracted in rows)
            nearest = sorted(rows, key=lambda row: (row[1], row[0]))[:NEAREST]
            nearest_differences = [extracted - estimate for _, estimate, extracted in nearest]
            print(f"{corner:<8} {kind:<11} {len(rows):>6} {worst_difference:>+11.4f} "
                  f"{sum(nearest_differences) / len(nearest):>+21.4f} {min(nearest_differences):>+11.4f} "
                  f"{min(row[1] for row in rows):>10.4f} {min(row[2] for row in rows):>11.4f}  {worst_name} (estimate {worst_estimate:.4f})")
            nearest_worst.setdefault(corner, []).append(min(nearest_differences))
    if failures:
        for text in failures:
            print(f"FAIL  {text}")
        return 1

    # ENDPOINTS NEAR THE MARGIN
    # Repair leaves many endpoints just above its margin, so the difference on those decides what the margin
    # must cover.
    print()
    for corner in CORNERS:
        near = [(extracted - estimate, name) for name, (_, estimate, extracted) in tables[corner].items()
                if estimate <= args.margin + BAND]
        if not near:
            print(f"{corner}: worst difference over the {NEAREST} worst endpoints of each class "
                  f"{min(nearest_worst[corner]):+.4f} ns, no endpoint within {BAND} ns of the {args.margin} ns margin")
            continue
        worst, name = min(near)
        print(f"{corner}: worst difference over the {NEAREST} worst endpoints of each class "
              f"{min(nearest_worst[corner]):+.4f} ns, over the {len(near)} endpoints within {BAND} ns of the "
              f"{args.margin} ns margin {worst:+.4f} ns ({name})")
    if failures:
        for text in failures:
            print(f"FAIL  {text}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
