#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# measure_stage_slack.py  stage slack less margin against sign-off
# -----------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

# Worst setup paths each stage writes at the slow corner. The final stage
# times extracted wires as sign-off does, so it keeps no margin.
STAGES = [
    ("place",  "place/setup_ends.txt"),
    ("cts",    "cts/cts_paths_slow.txt"),
    ("groute", "groute/groute_paths_slow.txt"),
    ("route",  "route/route_paths_slow.txt"),
    ("final",  "final/final_paths_slow.txt"),
]

# Reports give slack to 0.1 ps
TOLERANCE_PS = 0.05


class ParseError(Exception):
    pass


def bare(name):
    return name.replace("\\", "")


def margins(setup):
    found = {name: float(value) for name, value in
             re.findall(r"^set setup_margin\((\w+)\)\s+([-\d.]+)", pathlib.Path(setup).read_text(), re.M)}
    found.setdefault("final", 0.0)
    return found


def end_report(text):
    # One endpoint a line: pin (cell) required actual slack (MET|VIOLATED)
    slacks = {}
    for pin, slack in re.findall(
            r"^(\S+) \([^)]*\)\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+) \((?:MET|VIOLATED)\)", text, re.M):
        pin = bare(pin)
        slacks[pin] = min(float(slack), slacks.get(pin, float("inf")))
    return slacks


def path_report(text):
    # Full paths: the setup ones, each ending at the pin before 'data arrival time'
    slacks = {}
    for block in re.split(r"^Startpoint: ", text, flags=re.M)[1:]:
        kind = re.search(r"^Path Type: (\w+)", block, re.M)
        if not kind:
            raise ParseError("a path without its type")
        if kind.group(1) != "max":
            continue
        lines = block.splitlines()
        arrival = [index for index, line in enumerate(lines) if line.strip().endswith("data arrival time")]
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", block, re.M)
        if not arrival or not slack:
            raise ParseError("a path without its arrival or slack line")
        pin = re.search(r"[v^] (\S+) \((?:out|[\w]+)\)\s*$", lines[arrival[0] - 1])
        if not pin:
            raise ParseError(f"endpoint not read from '{lines[arrival[0] - 1].strip()}'")
        name = bare(pin.group(1))
        slacks[name] = min(float(slack.group(1)), slacks.get(name, float("inf")))
    return slacks


def signoff_table(path):
    # Rows 'slack max KIND FLAG SLACK_NS ENDPOINT STARTPOINT'
    slacks = {}
    with open(path) as handle:
        for line in handle:
            if not line.startswith("slack\tmax\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6:
                raise ParseError(f"slack row not understood: {line.strip()}")
            pin = bare(fields[5])
            slacks[pin] = min(1000.0 * float(fields[4]), slacks.get(pin, float("inf")))
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, help="layout build folder with the stage folders")
    parser.add_argument("--setup", required=True)
    parser.add_argument("--signoff", help="sign-off timing table of the functional mode at the slow corner")
    parser.add_argument("--reference", help="endpoint report of the final stage's extracted timing")
    options = parser.parse_args()

    try:
        stage_margins = margins(options.setup)
        if options.signoff and pathlib.Path(options.signoff).exists():
            reference = signoff_table(options.signoff)
            source = f"sign-off {options.signoff}"
        elif options.reference:
            reference = end_report(pathlib.Path(options.reference).read_text())
            source = f"final stage's extracted timing {options.reference} (no sign-off run yet)"
        else:
            raise ParseError("neither a sign-off timing table nor a final endpoint report")
        if not reference:
            raise ParseError("the reference holds no setup slack")
        stages = []
        for stage, report in STAGES:
            text = (pathlib.Path(options.build) / report).read_text()
            slacks = path_report(text) if "Startpoint:" in text else end_report(text)
            if not slacks:
                raise ParseError(f"{report} holds no setup slack")
            if stage not in stage_margins:
                raise ParseError(f"the set-up gives no setup margin for {stage}")
            stages.append((stage, slacks, stage_margins[stage]))
    except (OSError, ParseError, ValueError) as error:
        print(f"measure_stage_slack: {error}")
        print("FAIL  stage slack: input could not be read")
        return 1

    print(f"reference  {source}, {len(reference)} endpoints")
    print(f"{'stage':<7} {'ends':>5} {'found':>5} {'worst':>8} {'margin':>7} {'less':>8} "
          f"{'reference':>9} {'optimism':>9}  worst endpoint")
    failed = []
    for stage, slacks, margin in stages:
        matched = {pin: slack for pin, slack in slacks.items() if pin in reference}
        worst_pin = min(slacks, key=slacks.get)
        worst = slacks[worst_pin]
        if worst_pin not in reference:
            print(f"{stage:<7} worst endpoint {worst_pin} has no slack in the reference")
            failed.append(stage)
            continue
        reference_worst = min(reference[pin] for pin in matched)
        optimism = worst - margin - reference_worst
        if optimism > TOLERANCE_PS:
            failed.append(stage)
        print(f"{stage:<7} {len(slacks):5d} {len(matched):5d} {worst:8.1f} {margin:7.0f} {worst - margin:8.1f} "
              f"{reference_worst:9.1f} {optimism:+9.1f}  {worst_pin}")
    print("Slack in ps at the slow corner. 'less' is the stage's worst slack less its margin, 'reference' the")
    print("worst slack of the reference over the endpoints that the stage reports; a positive optimism fails.")
    verdict = "FAIL" if failed else "PASS"
    print(f"{verdict}  stage slack against {source.split(' ')[0]}: "
          f"{len(failed)} of {len(stages)} stages more optimistic {' '.join(failed)}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
