#!/usr/bin/env python3
"""Copy of an early sign-off report with one check's first item marked as failed.

usage: early_failed_item.py REPORT_JSON CHECK OUT_JSON
"""
import json
import sys

report = json.load(open(sys.argv[1]))
check = report["checks"][sys.argv[2]]
check["status"] = "fail"
check["items"][0]["status"] = "fail"
report["verdict"] = "FAIL"
json.dump(report, open(sys.argv[3], "w"), indent=1)
