#!/usr/bin/env python3
"""Verdict of a density probe: the sign-off command's drc check with the kit's density rules, where every rule but
those allowed must pass."""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report.json of the probe's signoff run")
    parser.add_argument("--allow", action="append", default=[], help="a drc item that may fail, e.g. rule/TM2.c")
    args = parser.parse_args()
    try:
        checks = json.load(open(args.report))["checks"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"density-verdict: FAIL, no report to read ({error})")
    drc = checks.get("drc")
    if not drc or not drc.get("items"):
        sys.exit(f"density-verdict: FAIL, {args.report} holds no drc items")
    if not any(item["name"] == "deck" and "density" in item.get("text", "") for item in drc["items"]):
        sys.exit("density-verdict: FAIL, the deck did not run the density rules")
    failed = []
    for item in drc["items"]:
        if item["status"] == "pass":
            continue
        allowed = item["name"] in args.allow
        print(f"density-verdict: {'allowed' if allowed else 'FAIL'} {item['name']}: {item.get('text', '')}")
        if not allowed:
            failed.append(item["name"])
    if failed:
        sys.exit(f"density-verdict: FAIL, {len(failed)} items")
    print(f"density-verdict: pass, every drc item but {', '.join(args.allow) or 'none'}")


if __name__ == "__main__":
    main()
