#!/usr/bin/env python3
# Hand-off listing

import argparse
import hashlib
import json
import os

LISTING = "MANIFEST.rst"


# Hash a file in blocks
def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Draw a table of simple rows
def table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description="List the files of a hand-off folder with their sizes and hashes")
    parser.add_argument("folder")
    parser.add_argument("--level", required=True)
    parser.add_argument("--config", required=True, help="frozen or eco")
    parser.add_argument("--commit", required=True, help="short hash of the checkout")
    parser.add_argument("--dirty", action="store_true", help="the checkout has changes")
    args = parser.parse_args()

    # Read the sign-off run that judged the layout
    with open(os.path.join(args.folder, "signoff", "report.json")) as file:
        report = json.load(file)
    run = report["name"]
    verdict = report["verdict"]

    # Hash every file
    rows = []
    for root, folders, files in os.walk(args.folder):
        folders.sort()
        for name in sorted(files):
            path = os.path.join(root, name)
            relative = os.path.relpath(path, args.folder)
            if relative == LISTING:
                continue
            rows.append([relative, f"{os.path.getsize(path):,}", sha256(path)])

    # Write the listing
    layout = "frozen layout" if args.config == "frozen" else "layout after the kit-update ECO"
    title = f"{args.level} hand-off, {layout}"
    lines = [title, "=" * len(title), ""]
    lines.append(f"These files come from the routed {args.level} that the sign-off run {run} judged, "
                 f"with the verdict SIGNOFF {verdict}, and were built at commit {args.commit}"
                 f"{' (dirty, with changes in the tree)' if args.dirty else ''}.")
    lines.append("The three parasitics files are one extraction, since the kit has one set of rules for every corner.")
    if verdict != "PASS":
        lines.append(f"The verdict is {verdict}, not PASS, so this hand-off is not signed off.")
    lines.append("")
    lines += table(["file", "bytes", "sha256"], rows)
    with open(os.path.join(args.folder, LISTING), "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"handoff: {args.config} {args.level}: {len(rows)} files listed in {LISTING}, run {run}, "
          f"commit {args.commit}{' dirty' if args.dirty else ''}")


if __name__ == "__main__":
    main()
