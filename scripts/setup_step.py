#!/usr/bin/env python3
"""Step in endpoint setup slack from one stage's estimate to extraction."""
import statistics
import sys


def read(path):
    slacks = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"{path}:{number}: unparsed line")
            slacks[fields[0]] = float(fields[1])
    if not slacks:
        sys.exit(f"{path}: no endpoints")
    return slacks


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: setup_step.py STAGE_SLACKS EXTRACTED_SLACKS")
    stage = read(sys.argv[1])
    extracted = read(sys.argv[2])
    common = sorted(set(stage) & set(extracted))
    if len(common) < 100:
        sys.exit(f"only {len(common)} endpoints in both files")
    # Loss is positive where the extracted slack is worse
    losses = sorted(stage[name] - extracted[name] for name in common)
    near = sorted(stage[name] - extracted[name] for name in common if stage[name] < 1.0)

    def quantile(values, share):
        return values[min(len(values) - 1, int(share * len(values)))]

    print(f"endpoints in both: {len(common)}")
    for label, values in (("all", losses), ("stage slack under 1 ns", near)):
        if not values:
            sys.exit(f"no endpoints: {label}")
        print(f"{label}: {len(values)} endpoints, loss median {statistics.median(values):.3f} ns, "
              f"90% {quantile(values, 0.9):.3f}, 95% {quantile(values, 0.95):.3f}, max {values[-1]:.3f}")


if __name__ == "__main__":
    main()
