#!/usr/bin/env python3
# Crosstalk bound summary

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from link_table import End, GROUPS, classify, read_links  # noqa: E402

LEVELS = ["lane", "top", "flat"]
MODES = ["func", "shift"]
SIDES = {"setup": ("slow", "1", "2"), "hold": ("fast", "1", "0")}
LEVEL_TITLES = {"lane": "lane alone", "top": "top alone", "flat": "flat top"}

HEADER = re.compile(r"^xtalk session: level (\w+), mode (\w+), corner (\w+), coupling factor (\S+), (setup|hold)$")
GROUP = re.compile(r"^xtalk (setup|hold) group (.+): worst (-?[\d.]+) ps, (\d+) failing endpoints$")
LINK = re.compile(r"^xtalk link\t(\S+)\t(\S+)\t(-?[\d.]+)$")
LINKS = re.compile(r"^xtalk links: worst (-?[\d.]+) ps, (\d+) of (\d+) failing$")
AGAIN = re.compile(r"^xtalk again: (-?[\d.]+) ps at (\S+)$")
WORST = re.compile(r"^xtalk worst (\d+): (-?[\d.]+) ps, group (.+), from (\S+) to (\S+)$")
CLOSING = re.compile(r"^xtalk (\w+) (\w+) (\w+) x(\S+) (setup|hold): worst (-?[\d.]+) ps, (\d+) failing endpoints")
COUPLINGS = re.compile(r"^Couplings: (\S+): (\d+) nets, (\d+) two-node and (\d+) grounded capacitances, "
                       r"([\d.]+) pF coupled of ([\d.]+) pF$")

# Slack differences up to this much count as equal, since every report rounds to 0.1 ps
ROUNDING = 0.15


def report_path(folders, level, mode, corner, factor):
    folder = folders["lane"] if level == "lane" else folders["top"]
    return os.path.join(folder, f"{level}_{mode}_{corner}_x{factor}.txt")


def read_report(path, level, mode, corner, factor, problems):
    """Read one session's report, or None where it is missing or does not parse."""
    if not os.path.exists(path):
        failed = os.path.splitext(path)[0] + ".failed.txt"
        reason = "no report"
        if os.path.exists(failed):
            reasons = [line.strip() for line in open(failed) if line.startswith("Failed:")]
            reason = reasons[0] if reasons else f"failed, see {failed}"
        problems.append(f"{level} {mode} {corner} x{factor}: {reason}")
        return None
    session = {"groups": {}, "links": {}, "worst": [], "couplings": [], "again": {},
               "links_line": None, "closing": None}
    for number, line in enumerate(open(path).read().splitlines(), 1):
        if line.startswith("Failed:"):
            problems.append(f"{level} {mode} {corner} x{factor}: {line}")
            continue
        if not (line.startswith("xtalk") or line.startswith("Couplings:")):
            continue
        if match := HEADER.match(line):
            if match.groups()[:4] != (level, mode, corner, factor):
                problems.append(f"{path}: session of another name: {line}")
            session["side"] = match.group(5)
        elif match := GROUP.match(line):
            session["groups"][match.group(2)] = (float(match.group(3)), int(match.group(4)))
        elif match := LINK.match(line):
            session["links"][(match.group(1), match.group(2))] = float(match.group(3))
        elif match := LINKS.match(line):
            session["links_line"] = (float(match.group(1)), int(match.group(2)), int(match.group(3)))
        elif match := AGAIN.match(line):
            session["again"][match.group(2)] = float(match.group(1))
        elif match := WORST.match(line):
            session["worst"].append({"slack": float(match.group(2)), "group": match.group(3),
                                     "start": match.group(4), "end": match.group(5)})
        elif match := COUPLINGS.match(line):
            session["couplings"].append(match.groups())
        elif match := CLOSING.match(line):
            session["closing"] = (float(match.group(6)), int(match.group(7)))
        else:
            problems.append(f"{path}:{number}: unparsed line: {line}")
    if session["closing"] is None:
        problems.append(f"{path}: no closing line, so the session stopped early")
        return None
    if not session["groups"]:
        problems.append(f"{path}: no path group")
        return None
    return session


def loss_text(bound, normal):
    return f"{bound - normal:+.1f}"


def main():
    parser = argparse.ArgumentParser(description="Summarize the crosstalk bound sessions and judge them.")
    parser.add_argument("--lane", required=True, help="folder of the lane's reports")
    parser.add_argument("--top", required=True, help="folder of the top's and the flat top's reports")
    parser.add_argument("--links", required=True, help="links file of the link table")
    parser.add_argument("--out", help="summary file")
    arguments = parser.parse_args()
    folders = {"lane": arguments.lane, "top": arguments.top}

    problems = []
    lines = []

    # Read every session
    sessions = {}
    for level in LEVELS:
        for mode in MODES:
            for side, (corner, normal, bound) in SIDES.items():
                for factor in (normal, bound):
                    path = report_path(folders, level, mode, corner, factor)
                    sessions[level, mode, side, factor] = read_report(path, level, mode, corner, factor, problems)

    # Compare each group at factor 1 and at the bound
    lines.append("Worst slack (ps) and failing endpoints by path group, at factor 1 and at the bound")
    lines.append("(setup at the slow corner with couplings doubled, hold at the fast corner without couplings)")
    lines.append("")
    title = f"{'level':<10} {'mode':<6} {'side':<6} {'group':<13} {'factor 1':>9} {'fail':>5} {'bound':>9} {'fail':>5} {'loss':>7}"
    lines += [title, "-" * len(title)]
    misses = []
    listed = []
    for level in LEVELS:
        for mode in MODES:
            for side, (corner, normal, bound) in SIDES.items():
                first, second = sessions[level, mode, side, normal], sessions[level, mode, side, bound]
                if first is None or second is None:
                    lines.append(f"{level:<10} {mode:<6} {side:<6} {'(no result)':<13}")
                    continue
                changed = False
                for group in sorted(set(first["groups"]) | set(second["groups"]), key=lambda name: (name != "clk", name)):
                    if group not in first["groups"] or group not in second["groups"]:
                        problems.append(f"{level} {mode} {side}: group {group} is timed at one factor only")
                        continue
                    (worst1, failing1), (worst2, failing2) = first["groups"][group], second["groups"][group]
                    changed |= worst1 != worst2 or failing1 != failing2
                    lines.append(f"{level:<10} {mode:<6} {side:<6} {group:<13} {worst1:9.1f} {failing1:5d} "
                                 f"{worst2:9.1f} {failing2:5d} {loss_text(worst2, worst1):>7}")
                    if failing2 > 0 and side == "hold":
                        misses.append(f"hold at the bound, {LEVEL_TITLES[level]} in {mode} mode, group {group}: "
                                      f"{failing2} failing endpoints, worst {worst2:.1f} ps")
                    elif failing2 > 0:
                        listed.append(f"setup at the bound, {LEVEL_TITLES[level]} in {mode} mode, group {group}: "
                                      f"{failing2} endpoints, worst {worst2:.1f} ps")
                # Count a worst endpoint that moved between the factors too
                # Where the worst paths carry no coupling, such as scan hops inside a clock leaf, the
                # groups' figures agree at both factors while the coupled endpoints below them move.
                changed |= any(abs(path["slack"] - first["again"][path["end"]]) > 0.05
                               for path in second["worst"] if path["end"] in first["again"])
                if not changed:
                    problems.append(f"{level} {mode} {side}: every figure is the same at factor {bound} as at factor 1")
                ends = [path["end"] for path in second["worst"]]
                if not ends or sorted(ends) != sorted(first["again"]):
                    problems.append(f"{level} {mode} {side}: the session at factor 1 timed {len(first['again'])} of "
                                    f"the {len(ends)} worst endpoints at the bound")
    lines.append("")

    # Compare the links at factor 1 and at the bound
    header, stats, table = read_links(arguments.links)
    table_slack = {(link["start"], link["end"]): link for link in table}
    for link in table:
        link["group"] = classify(End(link["start"]), End(link["end"]))
    lines.append(f"Links of the link table in func mode at the slow corner, {len(table)} paths over "
                 f"{header['distance'].split()[1]} um, worst slack (ps) and failing links")
    lines.append("")
    title = f"{'level':<10} {'group':<21} {'links':>5} {'factor 1':>9} {'fail':>5} {'bound':>9} {'fail':>5} {'loss':>7}"
    lines += [title, "-" * len(title)]
    for level in ("top", "flat"):
        first, second = sessions[level, "func", "setup", "1"], sessions[level, "func", "setup", "2"]
        if first is None or second is None:
            lines.append(f"{level:<10} (no result)")
            continue
        for session in (first, second):
            if set(session["links"]) != set(table_slack):
                problems.append(f"{level}: the session timed {len(session['links'])} links, the table holds {len(table)}")
            if session["links_line"] is None or session["links_line"][2] != len(session["links"]):
                problems.append(f"{level}: the session's count of links does not match its link lines")
        if level == "top":
            differ = [key for key, slack in first["links"].items()
                      if key in table_slack and abs(slack - table_slack[key]["slack"]) > ROUNDING]
            if differ:
                start, end = differ[0]
                problems.append(f"top: {len(differ)} links time otherwise than in the link table at factor 1, such as "
                                f"{start} to {end} ({first['links'][differ[0]]:.1f} against "
                                f"{table_slack[differ[0]]['slack']:.1f} ps)")
        by_group = defaultdict(list)
        for key, link in table_slack.items():
            if key in first["links"] and key in second["links"]:
                by_group[link["group"]].append((first["links"][key], second["links"][key]))
        rows = [("all", [pair for group in by_group.values() for pair in group])]
        rows += [(group, by_group[group]) for group in GROUPS if by_group.get(group)]
        for group, pairs in rows:
            worst1 = min(pair[0] for pair in pairs)
            worst2 = min(pair[1] for pair in pairs)
            failing1 = sum(pair[0] < 0 for pair in pairs)
            failing2 = sum(pair[1] < 0 for pair in pairs)
            lines.append(f"{level:<10} {group:<21} {len(pairs):5d} {worst1:9.1f} {failing1:5d} {worst2:9.1f} "
                         f"{failing2:5d} {loss_text(worst2, worst1):>7}")
            if group == "all" and failing2 > 0:
                misses.append(f"links at the setup bound, {LEVEL_TITLES[level]}: {failing2} of {len(pairs)} failing, "
                              f"worst {worst2:.1f} ps")
        failing = sorted((second["links"][key], key) for key in second["links"] if second["links"][key] < 0)
        for slack, (start, end) in failing[:10]:
            lines.append(f"{'':<10}   {slack:7.1f} ps (factor 1: {first['links'][start, end]:.1f}), "
                         f"{table_slack[start, end]['distance']:.0f} um, {start} to {end}")
    lines.append("The links are timed in func mode only, where the table finds them. Shift mode runs at 10 ns.")
    lines.append("")

    # List the worst endpoints at the bound
    for level in LEVELS:
        for mode in MODES:
            for side, (corner, normal, bound) in SIDES.items():
                session, first = sessions[level, mode, side, bound], sessions[level, mode, side, normal]
                if session is None or not session["worst"]:
                    continue
                lines.append(f"Worst {side} endpoints of the {LEVEL_TITLES[level]} in {mode} mode, "
                             f"slack at factor {bound} and at factor 1 (ps)")
                for rank, path in enumerate(session["worst"], 1):
                    again = first["again"].get(path["end"]) if first else None
                    again = f"{again:7.1f}" if again is not None else "      -"
                    lines.append(f"{rank:3d} {path['slack']:7.1f} {again}  {path['group']}: {path['start']} to {path['end']}")
                lines.append("")

    # Judge
    lines.append("Listed misses (setup at the bound by path group, links included; not judged):")
    lines += [f"  {miss}" for miss in listed] or ["  none"]
    for miss in misses:
        lines.append(f"MISS: {miss}")
    for problem in problems:
        lines.append(f"Failed: {problem}")
    verdict = "PASS" if not misses and not problems else "FAIL"
    lines.append(f"xtalk {verdict}: {len(misses)} bound misses, {len(problems)} problems, {len(listed)} listed setup misses")

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.out:
        with open(arguments.out, "w") as output:
            output.write(text)
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
