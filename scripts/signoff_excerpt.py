#!/usr/bin/env python3
"""Sign-off report excerpt"""

import json
import subprocess
import sys
from pathlib import Path

# Groups whose every item goes into the excerpt
DETAILED = ["slack", "clocks", "ir", "power", "drc", "lvs", "routing", "antenna", "coverage", "mutants", "size", "frozen",
            "goals"]


def main():
    if len(sys.argv) != 3:
        print("usage: signoff_excerpt.py build/signoff/NAME runs/signoff_NAME.txt", file=sys.stderr)
        return 2
    run = Path(sys.argv[1])
    out = Path(sys.argv[2])
    report_path = run / "report.json"
    if not report_path.is_file():
        print(f"signoff_excerpt: {report_path} is missing", file=sys.stderr)
        return 1
    report = json.loads(report_path.read_text())
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()

    # Write the verdict, every group's line and the items of the main groups
    lines = [
        f"Excerpt of the sign-off report of {report['name']}, written by scripts/signoff_excerpt.py",
        f"from {report_path} at commit {commit or 'unknown'}.",
        "",
        f"verdict: {report['verdict']}",
        "",
    ]
    for name, check in report["checks"].items():
        items = check.get("items", [])
        passed = sum(1 for item in items if item["status"] == "pass")
        lines.append(f"{check['status'].upper():6} {name:12} {passed} of {len(items)} items passed")
    for name in DETAILED:
        check = report["checks"].get(name)
        if not check:
            continue
        lines += ["", f"== {name}"]
        for item in check.get("items", []):
            lines.append(f"  {item['status']:5} {item['name']}: {item['text'][:160]}")
        for note in check.get("notes", []):
            lines.append(f"  note: {note[:200]}")
    lines += ["", "figures: " + " ".join(f"{key}={value}" for key, value in report.get("figures", {}).items())]
    out.write_text("\n".join(lines) + "\n")
    print(f"signoff_excerpt: wrote {out} ({len(lines)} lines)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
