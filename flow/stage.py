#!/usr/bin/env python3
import argparse
import hashlib
import re
import subprocess
import sys
from pathlib import Path

CONFIG = Path(__file__).with_name("config.mk")
STAGE_SECTIONS = ("synthesis", "floorplan", "placement", "clock tree", "routing", "finishing")


def config_sections():
    sections = {"": []}
    name = ""
    previous = ""
    for line in CONFIG.read_text().splitlines():
        label = re.fullmatch(r"# ([a-z][a-z ]*)", line)
        if label and not previous.strip():
            name = label[1] if label[1] in STAGE_SECTIONS else ""
        sections.setdefault(name, []).append(line)
        previous = line
    return sections


def main():
    argv = sys.argv[1:]
    split = argv.index("--")
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--stamps", required=True)
    parser.add_argument("--after")
    parser.add_argument("--section", default="")
    parser.add_argument("--files", nargs="*", default=[])
    parser.add_argument("--setting", action="append", default=[])
    parser.add_argument("--result")
    options = parser.parse_args(argv[:split])

    commands = [[]]
    for word in argv[split + 1:]:
        if word == "--":
            commands.append([])
        else:
            commands[-1].append(word)

    # The key covers contents only, never dates, so a build folder restored under a fresh checkout
    # reruns only what changed. A stage's settings are the untitled part of config.mk and its own section.
    stamps = Path(options.stamps)
    digest = hashlib.sha256()
    if options.after:
        after = stamps / f"{options.after}.key"
        if not after.exists():
            sys.exit(f"stage {options.name}: {options.after} has not run")
        digest.update(after.read_bytes())
    sections = config_sections()
    digest.update("\n".join(sections[""] + sections.get(options.section, [])).encode())
    for name in options.files:
        digest.update(name.encode())
        digest.update(Path(name).read_bytes())
    for setting in options.setting:
        digest.update(setting.encode())
    key = digest.hexdigest()

    stamp = stamps / f"{options.name}.key"
    done = stamp.exists() and stamp.read_text().strip() == key
    if done and (not options.result or Path(options.result).exists()):
        print(f"stage {options.name}: inputs unchanged, kept")
        return

    stamp.unlink(missing_ok=True)
    print(f"stage {options.name}: running", flush=True)
    for command in commands:
        if subprocess.run(command).returncode:
            sys.exit(f"stage {options.name}: failed")
    stamps.mkdir(parents=True, exist_ok=True)
    stamp.write_text(key + "\n")


if __name__ == "__main__":
    main()
