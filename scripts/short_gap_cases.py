# Runs scripts/check_short_gaps.py on the layouts of tests/cases/short_gaps and fails unless each verdict is
# the one its case expects. A case lists rectangles in nm (LAYER x0 y0 x1 y1) and one line 'expect pass' or
# 'expect TEXT', where TEXT must stand in one of the check's FAIL lines and the check must exit 1.
#
#   python3 scripts/short_gap_cases.py [--cases DIR] [--build DIR]
import argparse
import pathlib
import subprocess
import sys

import klayout.db as kdb

LAYERS = {"M8": (80, 0), "M9": (90, 0)}


def write_gds(case, path):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("case")
    expect = None
    for line in case.read_text().splitlines():
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "expect":
            expect = " ".join(words[1:])
            continue
        name, *corners = words
        if name not in LAYERS or len(corners) != 4:
            sys.exit(f"{case}: cannot read '{line}'")
        top.shapes(layout.layer(*LAYERS[name])).insert(kdb.Box(*map(int, corners)))
    if not expect:
        sys.exit(f"{case}: no 'expect' line")
    layout.write(str(path))
    return expect


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", default="tests/cases/short_gaps")
    parser.add_argument("--build", default="build/short_gap_cases")
    arguments = parser.parse_args()
    build = pathlib.Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)
    cases = sorted(pathlib.Path(arguments.cases).glob("*.txt"))
    if not cases:
        sys.exit(f"FAIL  no cases in {arguments.cases}")
    wrong = 0
    for case in cases:
        gds = build / (case.stem + ".gds")
        expect = write_gds(case, gds)
        run = subprocess.run([sys.executable, "scripts/check_short_gaps.py", "--gds", str(gds)],
                             capture_output=True, text=True)
        failed = [line for line in run.stdout.splitlines() if line.startswith("FAIL")]
        if expect == "pass":
            right = run.returncode == 0 and not failed
        else:
            right = run.returncode == 1 and any(expect in line for line in failed)
        print(f"{'ok   ' if right else 'WRONG'} {case.name}: expected {expect}, exit {run.returncode}"
              + "".join(f"\n        {line}" for line in failed))
        if run.returncode not in (0, 1):
            print(run.stderr)
        wrong += not right
    print(f"short gap cases: {len(cases) - wrong} of {len(cases)} as expected")
    sys.exit(1 if wrong else 0)


if __name__ == "__main__":
    main()
