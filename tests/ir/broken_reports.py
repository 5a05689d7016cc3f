#!/usr/bin/env python3
"""The IR split check must fail on reports that break it."""

import json
import subprocess
import sys
import tempfile
from pathlib import Path


def report(name, vdd, vss, status="pass"):
    items = [{"name": f"drop/{rail}", "status": status, "text": f"{drop} % (at most 9), 1 mV at x (0, 0)"}
             for rail, drop in (("VDD", vdd), ("VSS", vss))]
    return {"name": name, "checks": {"ir": {"status": status, "items": items}}}


CASES = {
    "good": (report("abe_tile", 0.2, 0.2), report("abe_engine", 1.3, 1.2), 0),
    "tile over its share": (report("abe_tile", 0.6, 0.2), report("abe_engine", 1.0, 1.0), 1),
    "engine over its share": (report("abe_tile", 0.2, 0.2), report("abe_engine", 1.6, 1.2), 1),
    "failed check": (report("abe_tile", 0.2, 0.2, "fail"), report("abe_engine", 1.0, 1.0), 1),
    "missing rail": (report("abe_tile", 0.2, 0.2), {"name": "abe_engine", "checks": {"ir": {"status": "pass", "items": []}}}, 1),
    "no ir check": (report("abe_tile", 0.2, 0.2), {"name": "abe_engine", "checks": {}}, 1),
    "same level twice": (report("abe_engine", 0.2, 0.2), report("abe_engine", 1.0, 1.0), 1),
}

failures = 0
with tempfile.TemporaryDirectory() as folder:
    for name, (tile, engine, expected) in CASES.items():
        paths = []
        for level, content in (("tile", tile), ("engine", engine)):
            path = Path(folder) / f"{level}.json"
            path.write_text(json.dumps(content))
            paths.append(str(path))
        result = subprocess.run([sys.executable, "scripts/ir_split.py", "--tile", paths[0], "--engine", paths[1]],
                                capture_output=True, text=True)
        status = "ok" if result.returncode == expected else "WRONG"
        failures += status == "WRONG"
        print(f"{status:5} {name}: exit {result.returncode}, {result.stdout.strip().splitlines()[-1] if result.stdout.strip() else ''}")
    missing = subprocess.run([sys.executable, "scripts/ir_split.py", "--tile", "/nonexistent.json"], capture_output=True, text=True)
    failures += missing.returncode == 0
    print(f"{'ok' if missing.returncode else 'WRONG':5} missing report: exit {missing.returncode}")

print("PASS ir split self-test" if not failures else f"FAIL ir split self-test, {failures} wrong")
sys.exit(1 if failures else 0)
