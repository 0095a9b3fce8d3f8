#!/usr/bin/env python3
"""List the compare points that the checker's point sweep proved to differ, and fail on any other answer."""
import json
import sys


def main():
    path = sys.argv[1]
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        sys.exit(f"CHANGED POINTS FAIL: cannot read {path}: {error}")
    verdict = report.get("verdict")
    reasons = report.get("reasons") or []
    if verdict == "EQUIVALENT":
        sys.exit("CHANGED POINTS FAIL: the netlists are equal, so the patch changes nothing")
    if verdict != "INCONCLUSIVE" or [reason.get("code") for reason in reasons] != ["points-left"]:
        sys.exit(f"CHANGED POINTS FAIL: the sweep ended with {verdict}: {report.get('why')}")
    objects = reasons[0].get("objects") or []
    if not objects or any(not item.startswith("differs ") for item in objects):
        sys.exit("CHANGED POINTS FAIL: points left that are no proved difference: "
                 + ", ".join(item for item in objects if not item.startswith("differs ")))
    compared = report["designs"][0]["compare_points"]["collected"]
    print(f"# {len(objects)} of {compared} compare points differ")
    for item in objects:
        print(item[len("differs "):].replace(":data", " next state"))


if __name__ == "__main__":
    main()
