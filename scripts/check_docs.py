#!/usr/bin/env python3
import argparse
import io
import pathlib
import re
import sys

try:
    import docutils.core
    import docutils.utils
except ImportError as error:
    print(f"docs: cannot run: docutils is missing ({error})")
    sys.exit(2)

ROOT = pathlib.Path(__file__).resolve().parent.parent
FOLDERS = ("doc", "runs", "model")
MESSAGE = re.compile(r":\d*:? \((INFO|WARNING|ERROR|SEVERE)/\d\) ")


def check(path, name):
    stream = io.StringIO()
    # every message of level 2 (warning) and above goes to the stream, and no level halts the parse,
    # so a file with several faults lists them all
    settings = {
        "report_level": 2,
        "halt_level": 5,
        "warning_stream": stream,
        "input_encoding": "utf-8",
    }
    try:
        text = path.read_text(encoding="utf-8")
        docutils.core.publish_doctree(text, source_path=name, settings_overrides=settings)
    except (OSError, UnicodeDecodeError) as error:
        return [f"{name}: cannot read: {error}"]
    except docutils.utils.SystemMessage as error:
        return [str(error)]

    # each message is followed by a blank line and the offending source, which is left out
    messages = []
    quoting = False
    for line in stream.getvalue().splitlines():
        if not line.strip():
            quoting = True
        elif MESSAGE.search(line):
            messages.append(line)
            quoting = False
        elif not quoting and messages:
            messages[-1] += " " + line.strip()
    if not messages and stream.getvalue().strip():
        messages.append(stream.getvalue().strip().splitlines()[0])
    return messages


def main():
    parser = argparse.ArgumentParser(description="Parse reStructuredText documents with docutils and fail on any warning or error.")
    parser.add_argument("paths", nargs="*", type=pathlib.Path,
                        help="documents to check (default: every .rst file in doc/, runs/ and model/)")
    arguments = parser.parse_args()

    paths = arguments.paths or sorted(path for folder in FOLDERS for path in (ROOT / folder).glob("*.rst"))
    if not paths:
        print("docs: cannot run: no documents found")
        return 2

    failed = []
    for path in paths:
        name = str(path.relative_to(ROOT)) if path.is_absolute() and path.is_relative_to(ROOT) else str(path)
        messages = check(path, name)
        print(f"{'FAIL' if messages else 'pass'} {name}")
        for message in messages:
            print(f"    {message}")
        if messages:
            failed.append(path)

    print(f"docs: {'FAIL' if failed else 'pass'}: {len(paths) - len(failed)} of {len(paths)} documents without warnings or errors")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
