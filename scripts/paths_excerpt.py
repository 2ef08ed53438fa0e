#!/usr/bin/env python3
# ============================================================================
# paths_excerpt.py : worst setup and hold paths of a sign-off run
# ============================================================================

import json
import os
import re
import shlex
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
CHECKS = (("setup", "max"), ("hold", "min"))
USAGE = "usage: paths_excerpt.py --run NAME build/signoff/LEVEL OUTPUT"

HEADER = re.compile(r"^(Startpoint|Endpoint|Path Group|Path Type): (\S.*)$")
CONTINUATION = re.compile(r"^\s+\(.+\)$")
COLUMNS = re.compile(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$")
RULE = re.compile(r"^-+$")
ROW = re.compile(r"^\s*(?:-?\d+(?:\.\d+)?\s+){1,5}(?:[\^v]\s+\S|[A-Za-z]).*$")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$")


class ExcerptError(Exception):
    pass


def read_paths(report, path_type):
    """Paths of one report as (slack, printed slack, group, lines), in order."""
    if not os.path.isfile(report):
        raise ExcerptError("%s: report missing" % report)
    with open(report) as stream:
        lines = stream.read().splitlines()

    paths = []
    current = None
    for number, line in enumerate(lines, 1):
        where = "%s:%d" % (report, number)
        header = HEADER.match(line)

        # start of a path
        if header and header.group(1) == "Startpoint":
            if current is not None and current["slack"] is None:
                raise ExcerptError("%s: path without a slack line" % where)
            current = {"fields": {}, "lines": [], "slack": None, "printed": None, "closed": False}
            paths.append(current)

        if current is None:
            if line.strip():
                raise ExcerptError("%s: text before the first path: %s" % (where, line))
            continue

        # after the slack line only blank lines may follow
        if current["closed"]:
            if line.strip():
                raise ExcerptError("%s: text after the slack line: %s" % (where, line))
            continue

        if header:
            if header.group(1) in current["fields"]:
                raise ExcerptError("%s: second %s line in one path" % (where, header.group(1)))
            current["fields"][header.group(1)] = header.group(2)
        elif CONTINUATION.match(line):
            if not current["lines"] or not HEADER.match(current["lines"][-1]):
                raise ExcerptError("%s: cannot read line: %s" % (where, line))
        elif SLACK.match(line):
            current["printed"] = SLACK.match(line).group(1)
            current["slack"] = float(current["printed"])
            current["closed"] = True
        elif line.strip() and not (COLUMNS.match(line) or RULE.match(line) or ROW.match(line)):
            raise ExcerptError("%s: cannot read line: %s" % (where, line))
        current["lines"].append(line)

    if not paths:
        raise ExcerptError("%s: no path in the report" % report)
    for path in paths:
        missing = [name for name in ("Startpoint", "Endpoint", "Path Group", "Path Type")
                   if name not in path["fields"]]
        if missing:
            raise ExcerptError("%s: a path without %s" % (report, ", ".join(missing)))
        if path["slack"] is None:
            raise ExcerptError("%s: last path without a slack line" % report)
        if path["fields"]["Path Type"] != path_type:
            raise ExcerptError("%s: path type %s, expected %s"
                               % (report, path["fields"]["Path Type"], path_type))
    return [(path["slack"], path["printed"], path["fields"]["Path Group"], path["lines"])
            for path in paths]


def worst_paths(run_folder):
    """The path of least slack per mode and check, over the corners."""
    timing = os.path.join(run_folder, "timing")
    chosen = []
    for mode in MODES:
        if not os.path.isdir(os.path.join(timing, mode)):
            raise ExcerptError("%s: mode %s missing" % (timing, mode))
        for check, path_type in CHECKS:
            worst = None
            for corner in CORNERS:
                report = os.path.join(timing, mode, corner, check + ".rpt")
                # On equal slack the first corner in CORNERS and the first path keep it.
                for slack, printed, group, lines in read_paths(report, path_type):
                    if worst is None or slack < worst["slack"]:
                        worst = {"mode": mode, "check": check, "corner": corner, "slack": slack,
                                 "printed": printed, "group": group, "lines": lines,
                                 "report": os.path.relpath(report, run_folder)}
            chosen.append(worst)
    return chosen


def run_summary(run_folder):
    report = os.path.join(run_folder, "report.json")
    if not os.path.isfile(report):
        raise ExcerptError("%s: missing" % report)
    with open(report) as stream:
        try:
            summary = json.load(stream)
        except ValueError as error:
            raise ExcerptError("%s: %s" % (report, error))
    for key in ("name", "top", "verdict"):
        if not isinstance(summary.get(key), str):
            raise ExcerptError("%s: no %s" % (report, key))
    return summary


def excerpt(run_name, run_folder, command):
    summary = run_summary(run_folder)
    chosen = worst_paths(run_folder)

    text = [
        "Worst paths of sign-off level %s (%s), run %s" % (summary["name"], summary["top"], run_name),
        "Generated by: %s" % command,
        "Source: %s, verdict %s%s" % (run_folder, summary["verdict"],
                                      " with the release bars" if summary.get("release") else ""),
        "",
        "Each path below is the one of least slack over the corners %s in" % ", ".join(CORNERS),
        "timing/MODE/CORNER/setup.rpt or hold.rpt, copied as the timer printed it.",
        "",
        "Mode    Check   Corner   Path group     Slack (ns)",
    ]
    for path in chosen:
        text.append("%-7s %-7s %-8s %-14s %10s" % (path["mode"], path["check"], path["corner"],
                                                 path["group"], path["printed"]))
    for path in chosen:
        text += ["", "", "=" * 85,
                 "%s %s, %s (%s)" % (path["mode"], path["check"], path["corner"], path["report"]),
                 "=" * 85, ""]
        text += path["lines"]
    return "\n".join(text) + "\n"


def quoted(argument):
    """Shell quoting that keeps a run name with an apostrophe readable."""
    if "'" in argument and not re.search(r'["\\$`]', argument):
        return '"%s"' % argument
    return shlex.quote(argument)


def main(arguments):
    if len(arguments) != 4 or arguments[0] != "--run" or not arguments[1].strip():
        raise SystemExit(USAGE)
    run_name, run_folder, output = arguments[1:]
    command = " ".join(["python3"] + [quoted(argument) for argument in [sys.argv[0]] + arguments])
    try:
        text = excerpt(run_name, run_folder, command)
    except ExcerptError as error:
        raise SystemExit("paths_excerpt.py: %s" % error)
    with open(output + ".new", "w") as stream:
        stream.write(text)
    os.replace(output + ".new", output)


if __name__ == "__main__":
    main(sys.argv[1:])
