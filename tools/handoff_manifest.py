#!/usr/bin/env python3
"""Manifest of the hand-off views: each file with its checksum and the run that made it."""

import argparse
import datetime
import hashlib
import os
import re
import subprocess
import sys

# View, the layout run's file it is a copy of (or none), and the log of the run that made that
# file, or of the hand-off session that made the view
VIEWS = [
    ("abe_tile/abe_tile.gds", "tile/final.gds", "tile/gds.log"),
    ("abe_tile/abe_tile.lef", "tile/abe_tile.lef", "tile/abstract.ss.log"),
    ("abe_tile/abe_tile_ss.lib", "tile/abe_tile_ss.lib", "tile/abstract.ss.log"),
    ("abe_tile/abe_tile_ff.lib", "tile/abe_tile_ff.lib", "tile/abstract.ff.log"),
    ("abe_tile/abe_tile.v", "tile/final.v", "tile/eco.log"),
    ("abe_tile/abe_tile.spef", "tile/final.spef", "tile/eco.log"),
    ("abe_tile/abe_tile.pg.v", None, "physical.tile.log"),
    ("abe_tile/abe_tile.pin_order.txt", None, "physical.tile.log"),
    ("abe_tile/abe_tile.func.sdc", "constraints/abe_tile.func.sdc", None),
    ("abe_tile/abe_tile.shift.sdc", "constraints/abe_tile.shift.sdc", None),
    ("abe_engine/abe_engine.gds", "engine/final.gds", "engine/gds.log"),
    ("abe_engine/abe_engine.lef", None, "physical.engine.log"),
    ("abe_engine/abe_engine_ss.lib", None, "engine_model.ss.log"),
    ("abe_engine/abe_engine_ff.lib", None, "engine_model.ff.log"),
    ("abe_engine/abe_engine_shift_ss.lib", None, "engine_model.shift.ss.log"),
    ("abe_engine/abe_engine_shift_ff.lib", None, "engine_model.shift.ff.log"),
    ("abe_engine/abe_engine.v", "engine/final.v", "engine/eco.log"),
    ("abe_engine/abe_engine.spef", "engine/final.spef", "engine/eco.log"),
    ("abe_engine/abe_engine.pg.v", None, "physical.engine.log"),
    ("abe_engine/abe_engine.pin_order.txt", None, "physical.engine.log"),
    ("abe_engine/abe_engine.func.sdc", "constraints/abe_engine.func.sdc", None),
    ("abe_engine/abe_engine.shift.sdc", "constraints/abe_engine.shift.sdc", None),
    ("README.rst", "flow/handoff/README.rst", None),
]

# What each hand-off session read from the layout runs
SESSION_INPUTS = {
    "physical.tile.log": ["tile/final.odb"],
    "physical.engine.log": ["engine/final.odb"],
    "engine_model.ss.log": ["engine/final.odb", "engine/final.spef", "tile/abe_tile_ss.lib"],
    "engine_model.ff.log": ["engine/final.odb", "engine/final.spef", "tile/abe_tile_ff.lib"],
    "engine_model.shift.ss.log": ["engine/final.odb", "engine/final.spef", "tile/abe_tile_ss.lib"],
    "engine_model.shift.ff.log": ["engine/final.odb", "engine/final.spef", "tile/abe_tile_ff.lib"],
}

# Stage logs of each level's layout run, in the order of the flow
STAGES = ["floorplan", "pdn", "scan_swap", "place", "cts", "route", "eco", "gds"]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def date(path):
    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return stamp.strftime("%Y-%m-%d %H:%M UTC")


def tool_line(path):
    """The first line of a log, which names the program and its build."""
    with open(path, errors="replace") as log:
        first = log.readline().strip()
    return first.removeprefix("generated-by: ")


def written_checksums(path):
    """{file name: sha256} of the files that a layout log records as written."""
    written = {}
    with open(path, errors="replace") as log:
        for line in log:
            found = re.match(r"wrote (\S+) sha256=([0-9a-f]{64})", line)
            if found:
                written[os.path.basename(found.group(1))] = found.group(2)
    return written


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, help="folder of the layout runs, with tile/ and engine/")
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--work", required=True, help="folder of the hand-off sessions' logs")
    parser.add_argument("--checks", nargs="*", default=[], help="logs of the checks run on the views")
    parser.add_argument("--constraints", action="append", default=[], metavar="VIEW=FILE",
                        help="constraint file that a view copies, where it is not the one listed here")
    arguments = parser.parse_args()

    # Constraint files of a later release in place of 1.x's
    views = list(VIEWS)
    for pair in arguments.constraints:
        view, _, source = pair.partition("=")
        rows = [number for number, (name, _, _) in enumerate(views) if name == view]
        if not source or len(rows) != 1 or not view.endswith(".sdc"):
            print(f"FAIL manifest: --constraints {pair} names no constraint view of the hand-off")
            sys.exit(1)
        views[rows[0]] = (view, source, None)

    faults = []
    listed = {view for view, _, _ in views}
    present = {os.path.relpath(os.path.join(folder, name), arguments.views)
               for folder, _, names in os.walk(arguments.views) for name in names}
    present.discard("manifest.txt")
    for view in sorted(present - listed):
        faults.append(f"{view} is in the folder but not described here")

    lines = ["Venosa-ABE hand-off views", ""]
    try:
        commit = git("rev-parse", "HEAD").strip()
        changes = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    except (OSError, subprocess.CalledProcessError) as error:
        print(f"FAIL manifest: git: {error}")
        sys.exit(1)
    modified = [line for line in changes if not line.startswith("??")]
    state = "clean" if not changes else \
        f"not clean: {len(modified)} changed and {len(changes) - len(modified)} untracked files"
    lines += [f"commit     {commit} ({state})",
              f"source     {os.path.abspath(arguments.source)}",
              f"written    {datetime.datetime.now(datetime.timezone.utc).strftime('%Y-%m-%d %H:%M UTC')}", ""]

    # Layout runs that the views come from
    lines.append("Layout runs (stage logs and their dates)")
    for level in ("tile", "engine"):
        folder = os.path.join(arguments.source, level)
        stages = []
        for stage in STAGES:
            log = os.path.join(folder, f"{stage}.log")
            if os.path.exists(log):
                stages.append(f"{stage} {date(log)}")
        route = os.path.join(folder, "route.log")
        eco = os.path.join(folder, "eco.log")
        apply = os.path.join(folder, "apply.log")
        metal = os.path.join(folder, "final.log")
        if not os.path.exists(route) and os.path.exists(apply):
            # A functional ECO on a routed base writes eco.* and renames them final.*.
            lines.append(f"  abe_{level}: {tool_line(apply)}, functional ECO on the routed base")
            lines.append(f"    apply {date(apply)}")
            written = written_checksums(apply)
        elif not os.path.exists(route) and os.path.exists(metal):
            # A metal-only ECO writes final.* from the spliced layout.
            lines.append(f"  abe_{level}: {tool_line(metal)}, metal-only ECO on the routed base")
            lines.append(f"    final {date(metal)}")
            written = written_checksums(metal)
        else:
            missing = [os.path.basename(log) for log in (route, eco) if not os.path.exists(log)]
            if missing:
                faults.append(f"{level}: no {' or '.join(missing)} in {folder}")
                continue
            lines.append(f"  abe_{level}: {tool_line(route)}")
            lines += [f"    {stage}" for stage in stages]

            # The ECO stage writes final.* anew after a repair, and otherwise
            # passes the routing stage's files on unchanged.
            written = written_checksums(route)
            written.update(written_checksums(eco))
        for suffix in ("v", "def"):
            name = f"final.{suffix}"
            path = os.path.join(folder, name)
            source = next((f"{stage}.{suffix}" for stage in ("eco", "final") if f"{stage}.{suffix}" in written),
                          f"route.{suffix}")
            if source not in written:
                faults.append(f"{level}: neither eco.log nor route.log records a checksum of {source}")
            elif not os.path.exists(path):
                lines.append(f"    {name} not in the source folder; {source} was written with sha256 {written[source]}")
            elif sha256(path) != written[source]:
                faults.append(f"{level}: {name} differs from the {source} that the layout logs record")
            else:
                lines.append(f"    {name} is the {source} that the layout logs record (sha256 {written[source][:16]}...)")

    # The engine must have been routed after the tile run whose views go with it. The logs'
    # dates tell, since the layout files themselves may be copies.
    engine_route = os.path.join(arguments.source, "engine", "route.log")
    if os.path.exists(engine_route):
        for name in ("route.log", "abstract.ss.log", "abstract.ff.log", "gds.log"):
            log = os.path.join(arguments.source, "tile", name)
            if os.path.exists(log) and os.path.getmtime(log) > os.path.getmtime(engine_route):
                faults.append(f"the tile's {name} ({date(log)}) is newer than the engine's routing "
                              f"({date(engine_route)}), so the engine was built on another tile")
    lines.append("")

    # Each view
    lines.append("Files (sha256, bytes, file, made from)")
    for view, source, log in views:
        path = os.path.join(arguments.views, view)
        if not os.path.exists(path):
            faults.append(f"{view} is missing")
            continue
        checksum = sha256(path)
        if source:
            repository = source.startswith(("constraints/", "flow/"))
            origin = source if repository else os.path.join(arguments.source, source)
            if not os.path.exists(origin):
                faults.append(f"{view}: its source {origin} is gone")
            elif sha256(origin) != checksum:
                faults.append(f"{view} differs from {origin}, which changed after the copy")
        if log and "/" not in log:
            run_log = os.path.join(arguments.work, log)
            inputs = [os.path.join(arguments.source, name) for name in SESSION_INPUTS[log]]
            made = f"written by the hand-off from {', '.join(inputs)}; {run_log}"
            if not os.path.exists(run_log):
                faults.append(f"{view}: no log {run_log}")
            else:
                made += f", {date(run_log)}"
            for name in inputs:
                if not os.path.exists(name):
                    faults.append(f"{view}: its source {name} is gone")
                elif os.path.getmtime(name) > os.path.getmtime(path):
                    faults.append(f"{view} is older than {name}")
        elif log:
            run_log = os.path.join(arguments.source, log)
            functional_eco = os.path.join(os.path.dirname(run_log), "apply.log")
            metal_eco = os.path.join(os.path.dirname(run_log), "final.log")
            if not os.path.exists(run_log) and log.endswith("/eco.log") and os.path.exists(functional_eco):
                run_log = functional_eco
            elif not os.path.exists(run_log) and log.endswith("/eco.log") and os.path.exists(metal_eco):
                run_log = metal_eco
            made = f"copy of {os.path.join(arguments.source, source)}; {run_log}"
            if os.path.exists(run_log):
                made += f", {date(run_log)}"
            else:
                made += " (log missing)"
                faults.append(f"{view}: no log {run_log}")
        else:
            changed = git("status", "--porcelain", "--", source).strip()
            made = f"copy of {source}, " + \
                (f"changed in the working tree since {commit[:12]}" if changed else f"as committed in {commit[:12]}")
        lines.append(f"  {checksum}  {os.path.getsize(path):>11}  {view}")
        lines.append(f"      {made}")
    lines.append("")

    lines.append("Checks run on these views")
    for check in arguments.checks:
        if not os.path.exists(check):
            faults.append(f"no log of the check {check}")
            continue
        with open(check) as log:
            results = [line.strip() for line in log if line.startswith(("PASS ", "FAIL "))]
        if not results or any(result.startswith("FAIL ") for result in results):
            faults.append(f"the check {check} did not pass")
        lines += [f"  {result}" for result in results]
    lines.append("")

    if faults:
        for fault in faults:
            print(f"  {fault}")
        print(f"FAIL manifest: {len(faults)} faults, such as {faults[0]}")
        sys.exit(1)
    print("\n".join(lines))


if __name__ == "__main__":
    main()
