#!/usr/bin/env python3
# Sign-off verdict of a run

# The sign-off command exits 0 for SIGNOFF OPEN and PARTIAL too, so a part
# counts as signed off only when its report's verdict is PASS. Every check
# that did not pass is listed with its first failing items.
import json
import sys


def main(path):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        print(f"signoff-verdict: FAIL cannot read {path}: {error}")
        return 1
    verdict = report.get("verdict")
    name = report.get("name", "?")
    if verdict == "PASS":
        print(f"signoff-verdict: {name} SIGNOFF PASS")
        return 0
    print(f"signoff-verdict: FAIL {name} SIGNOFF {verdict}, not signed off")
    for check, result in sorted(report.get("checks", {}).items()):
        if result.get("status") in ("pass", "n/a"):
            continue
        items = [item for item in result.get("items", []) if item.get("status") not in ("pass", "n/a")]
        print(f"signoff-verdict:   {check} {result.get('status')}")
        for item in items[:5]:
            print(f"signoff-verdict:     {item.get('name')}: {item.get('text')}")
    for check in report.get("not_run", []):
        print(f"signoff-verdict:   {check} not run")
    return 1


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("usage: signoff_verdict.py REPORT_JSON")
        sys.exit(2)
    sys.exit(main(sys.argv[1]))
