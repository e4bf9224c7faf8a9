#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hold_compare.py -- estimated against extracted hold paths
# ----------------------------------------------------------------------------

import argparse
import re
import sys

PARTS = ["launch_cell", "launch_wire", "data_cell", "data_wire",
         "capture_cell", "capture_wire", "uncertainty", "crpr", "check", "input",
         "launch_edge", "capture_edge", "output"]


def read_paths(path):
    header = None
    paths = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("HOLD "):
                header = dict(field.split("=", 1) for field in line.split()[1:])
                continue
            if not line.startswith("PATH "):
                sys.exit(f"FAIL  {path}:{number}: unparsed line: {line}")
            fields = dict(field.split("=", 1) for field in line.split()[1:])
            missing = [part for part in ["slack"] + PARTS if f"{part}_ps" not in fields]
            if missing:
                sys.exit(f"FAIL  {path}:{number}: no {', '.join(missing)}")
            record = {"startpoint": fields["startpoint"], "slack": float(fields["slack_ps"])}
            for part in PARTS:
                record[part] = float(fields[f"{part}_ps"])
            paths[fields["endpoint"]] = record
    if header is None or not paths:
        sys.exit(f"FAIL  {path}: no HOLD line or no PATH lines")
    return header, paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--estimate", required=True)
    parser.add_argument("--extracted", required=True)
    parser.add_argument("--rows", type=int, default=12)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    estimate_header, estimate = read_paths(arguments.estimate)
    extracted_header, extracted = read_paths(arguments.extracted)
    missing = sorted(set(extracted) - set(estimate))
    if missing:
        sys.exit(f"FAIL  {len(missing)} endpoints of the extracted file are not in the estimate, "
                 f"first {missing[0]}")

    same = [pin for pin in extracted if extracted[pin]["startpoint"] == estimate[pin]["startpoint"]]
    if not same:
        sys.exit("FAIL  no endpoint has the same start point in both files")

    lines = []
    lines.append(f"estimate   {arguments.estimate} ({estimate_header.get('source')}, "
                 f"worst {estimate_header.get('worst_ps')} ps)")
    lines.append(f"extracted  {arguments.extracted} ({extracted_header.get('source')}, "
                 f"worst {extracted_header.get('worst_ps')} ps)")
    lines.append(f"corner     {extracted_header.get('corner')}, {len(extracted)} endpoints, "
                 f"{len(same)} with the same start point in both")
    lines.append("")
    lines.append("Mean of extracted less estimate over those paths, ps; a positive clock or check part")
    lines.append("and a negative data part cost hold slack")
    lines.append("")
    columns = ["slack"] + PARTS
    lines.append("  ".join(f"{name:>12}" for name in columns))
    means = []
    for name in columns:
        means.append(sum(extracted[pin][name] - estimate[pin][name] for pin in same) / len(same))
    lines.append("  ".join(f"{value:12.2f}" for value in means))
    lines.append("")
    lines.append(f"The {arguments.rows} worst extracted paths, estimate / extracted, ps")
    lines.append("")
    worst = sorted(same, key=lambda pin: extracted[pin]["slack"])[:arguments.rows]
    for pin in worst:
        lines.append(f"{pin}  from {extracted[pin]['startpoint']}")
        lines.append("  " + "  ".join(
            f"{name} {estimate[pin][name]:.1f}/{extracted[pin][name]:.1f}" for name in columns))
    text = "\n".join(lines) + "\n"
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
