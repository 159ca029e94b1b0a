#!/usr/bin/env python3
# Sign-off verdict of a hand-off

import argparse
import json
import os
import shutil
import sys


def main():
    parser = argparse.ArgumentParser(description="Check the verdict of a sign-off run, and keep its report")
    parser.add_argument("report", help="report.json of the sign-off run")
    parser.add_argument("--name", required=True, help="make variable that names the report")
    parser.add_argument("--copy", metavar="FOLDER", help="folder for the report and its verdict line")
    parser.add_argument("--allow-open", action="store_true", help="pass a verdict other than PASS")
    args = parser.parse_args()

    # Read the verdict
    if not os.path.isfile(args.report):
        print(f"handoff: {args.name} is missing: {args.report}")
        sys.exit(1)
    try:
        with open(args.report) as file:
            report = json.load(file)
        verdict = report["verdict"]
        name = report["name"]
    except (OSError, ValueError, KeyError) as error:
        print(f"handoff: {args.name} can't be read ({error}): {args.report}")
        sys.exit(1)

    # Keep the report and its verdict line
    if args.copy:
        os.makedirs(args.copy, exist_ok=True)
        shutil.copyfile(args.report, os.path.join(args.copy, "report.json"))
        with open(os.path.join(args.copy, "verdict.txt"), "w") as file:
            file.write(f"SIGNOFF {verdict}\n")

    # Judge it
    if verdict == "PASS":
        print(f"handoff: sign-off run {name}: SIGNOFF {verdict}")
    elif args.allow_open:
        print(f"handoff: sign-off run {name}: SIGNOFF {verdict}, let through by HANDOFF_ALLOW_OPEN=1")
    else:
        print(f"handoff: {args.name} gives SIGNOFF {verdict} for run {name}, not PASS: {args.report}")
        sys.exit(1)


if __name__ == "__main__":
    main()
