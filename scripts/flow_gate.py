#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

FOOTER = re.compile(r"^checked \d+ .+$")


class Unreadable(Exception):
    pass


def lines_of(path):
    """The report's lines without its footer; a report that lacks the footer was cut short."""
    lines = path.read_text().splitlines()
    while lines and not lines[-1].strip():
        lines.pop()
    if not lines or not FOOTER.match(lines[-1]):
        raise Unreadable(f"{path.name} does not end on its 'checked' line")
    return lines[:-1]


def slack(path):
    findings = []
    section = None
    values = {}
    for line in lines_of(path):
        if match := re.match(r"^== (setup|hold) (\S+) (\S+)$", line):
            section = f"{match[1]}/{match[2]}/{match[3]}"
            values[section] = []
        elif section and (match := re.match(r"^(\S+)\s+(-?[\d.]+)$", line)):
            values[section].append((float(match[2]), match[1]))
    if not values:
        raise Unreadable(f"{path.name} has no setup or hold section")
    for item, rows in values.items():
        if not rows:
            findings.append(("slack", item, "no path is timed"))
            continue
        worst, group = min(rows)
        if worst < 0:
            findings.append(("slack", item, f"worst slack {worst:.3f} ns in group {group}"))
    return findings


def unconstrained(path):
    findings = []
    lines = lines_of(path)
    counted = 0
    for line in lines:
        if match := re.match(r"^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.", line):
            counted = int(match[1])
        elif line.startswith("  ") and line.strip():
            findings.append(("constrained", f"unconstrained/{line.strip()}", "no timing check ends here"))
    if len(findings) != counted:
        raise Unreadable(f"{path.name} counts {counted} unconstrained endpoints and lists {len(findings)}")
    return findings


def listed(check, prefix):
    def read(path):
        findings = []
        for line in lines_of(path):
            subject, _, fault = line.partition("\t")
            if not fault:
                raise Unreadable(f"{path.name}: cannot read '{line}'")
            findings.append((check, f"{prefix}/{subject}", fault))
        return findings
    return read


def router_drc(path):
    markers = defaultdict(int)
    kind = None
    for line in lines_of(path):
        if match := re.match(r"^violation type: (.+)$", line):
            kind = re.sub(r"\W+", "_", match[1].strip()).lower()
        elif match := re.search(r"on Layer (\S+)", line):
            if kind is None:
                raise Unreadable(f"{path.name}: a marker without a type")
            markers[f"rules/{kind}/{match[1]}"] += 1
            kind = None
    return [("routing", item, f"{count} router markers") for item, count in sorted(markers.items())]


def antenna(path):
    nets = [line.split(":", 1)[1].strip() for line in lines_of(path) if line.startswith("Net:")]
    if not nets:
        return []
    shown = ", ".join(nets[:3]) + (f" and {len(nets) - 3} more" if len(nets) > 3 else "")
    return [("antenna", "nets", f"{len(nets)} nets break an antenna rule: {shown}")]


READERS = {
    "slack": slack,
    "unconstrained": unconstrained,
    "macros": listed("macros", "legal"),
    "supply": listed("grid", "unconnected"),
    "wiring": listed("routing", "opens"),
    "drc": router_drc,
    "antenna": antenna,
}


def pending_rows(path):
    rows = []
    if not path.exists():
        return rows
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        parts = key.split(":")
        if len(parts) < 2:
            continue
        if not reason.strip():
            sys.exit(f"flow gate: {path}:{number} gives no reason for {key}")
        rows.append((parts[0], parts[1], ":".join(parts[2:]) or "*", reason.strip()))
    return rows


# only * is a wildcard, since items hold bus bits in brackets
def matches(pattern, text):
    return re.fullmatch(".*".join(map(re.escape, pattern.split("*"))), text) is not None


def pending_reason(rows, name, check, item):
    for row_name, row_check, row_item, reason in rows:
        if matches(row_name, name) and row_check == check and matches(row_item, item):
            return reason
    return None


def main():
    parser = argparse.ArgumentParser(description="Stops the flow on a stage's failed checks, unless they are pending.")
    parser.add_argument("--name", required=True, help="design name of the pending rows")
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    parser.add_argument("--require", required=True, help="comma-separated reports: " + ", ".join(READERS))
    parser.add_argument("reports", type=Path, help="the stage's report folder")
    args = parser.parse_args()

    rows = pending_rows(args.pending)
    failed = 0
    held = 0
    for kind in args.require.split(","):
        if kind not in READERS:
            sys.exit(f"flow gate: no report kind '{kind}'")
        path = args.reports / f"{kind}.rpt"
        try:
            if not path.is_file():
                raise Unreadable(f"{path} is missing")
            findings = READERS[kind](path)
        except Unreadable as error:
            print(f"FAIL     {kind}: {error}")
            failed += 1
            continue
        if not findings:
            print(f"pass     {kind}")
        for check, item, text in findings:
            reason = pending_reason(rows, args.name, check, item)
            if reason:
                print(f"pending  {args.name}:{check}:{item}  {text} ({reason})")
                held += 1
            else:
                print(f"FAIL     {args.name}:{check}:{item}  {text}")
                failed += 1
    print(f"{args.reports}: {failed} failed, {held} pending")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
