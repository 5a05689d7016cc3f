#!/usr/bin/env python3
"""Feeds the floorplan check broken copies of the placed tile and engine and expects it to fail each."""

import os
import re
import subprocess
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
WORK = os.path.join("build", "floorplan", "selftest")
OPENROAD = os.environ.get("OPENROAD", "openroad")


def run_check(level, **overrides):
    environment = dict(os.environ, FLOORPLAN_LEVEL=level, **overrides)
    result = subprocess.run(
        [OPENROAD, "-exit", "-no_splash", "-no_init", "scripts/check_floorplan.tcl"],
        env=environment, capture_output=True, text=True)
    verdicts = {name: verdict for verdict, name in re.findall(r"^(PASS|FAIL) (\S+)", result.stdout, re.M)}
    return result.returncode, verdicts, result.stdout


def broken_copy(source, name, change):
    with open(source) as file:
        text = file.read()
    broken = change(text)
    if broken == text:
        raise RuntimeError(f"{name}: the change found nothing to break in {source}")
    path = os.path.join(WORK, name)
    with open(path, "w") as file:
        file.write(broken)
    return path


# Broken inputs

def pin_to_east(text):
    """dn_in_data[5] moved from the west edge to the east edge at the same height."""
    width = int(re.search(r"^DIEAREA \( 0 0 \) \( (\d+) \d+ \)", text, re.M).group(1))
    pattern = r"(- dn_in_data\[5\] .*?\+ (?:FIXED|PLACED) \( )(\d+)( \d+ \))"
    return re.sub(pattern, lambda m: f"{m.group(1)}{width - int(m.group(2))}{m.group(3)}",
                  text, count=1, flags=re.S)


def tile_turned(text):
    """u_tile_7 in row 1 placed R0 instead of mirrored."""
    return re.sub(r"(- u_tile_7 abe_tile \+ \w+ \( \d+ \d+ \)) FN ;", r"\1 N ;", text, count=1)


def utilization_raised(text):
    """The tile's utilization setting off the target."""
    return re.sub(r"^set utilization \S+", "set utilization 0.60", text, count=1, flags=re.M)


def tile_narrowed(text):
    """The tile's die 0.432 um narrower than the frozen outline."""
    return re.sub(r"^DIEAREA \( 0 0 \) \( 81000 ", "DIEAREA ( 0 0 ) ( 80568 ", text, count=1, flags=re.M)


def engine_narrowed(text):
    """The engine's die 2.592 um narrower than the frozen outline, notch and all."""
    line = re.search(r"^DIEAREA .*$", text, re.M).group(0)
    return text.replace(line, line.replace("700704", "698112"), 1)


def flop_off_chain(text):
    """One scan flop taken off its chain: the next flop takes its SI net, and its own SI is left open."""
    link = re.search(r"^\s*- \S+ .*?\( (\S+) QN \) \( (\S+) SI \) \+ USE SIGNAL ;$", text, re.M)
    if not link:
        return text
    flop, after = link.group(1), link.group(2)
    text = text.replace(link.group(0), link.group(0).replace(f" ( {after} SI )", ""), 1)
    return text.replace(f"( {flop} SI )", f"( {after} SI )", 1)


def extra_flop(text):
    """A scan flop that synthesis lacks, placed beside the first row."""
    def add(match):
        return f"COMPONENTS {int(match.group(1)) + 1} ;\n    - selftest_flop_reg SDFHx1_ASAP7_75t_R + PLACED ( 1080 540 ) N ;"
    return re.sub(r"^COMPONENTS (\d+) ;", add, text, count=1, flags=re.M)


def group_removed(text):
    """The middle one of the spare groups taken out, its cells, its tie net and its pins on other nets."""
    numbers = sorted(set(re.findall(r"^\s*- spare_(\d+)_\S+ \S+ \+", text, re.M)))
    if not numbers:
        return text
    prefix = f"spare_{numbers[len(numbers) // 2]}_"
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS")
    section = text[start:end]
    components = re.findall(rf"^\s*- {prefix}\S+ .*;\n", section, re.M)
    text = text[:start] + re.sub(rf"^\s*- {prefix}\S+ .*;\n", "", section, flags=re.M) + text[end:]
    nets = re.findall(rf"^\s*- {prefix}low\b[^;]*;\n", text, re.M)
    text = re.sub(rf"^\s*- {prefix}low\b[^;]*;\n", "", text, flags=re.M)
    text = re.sub(rf"\( {prefix}\S+ \S+ \)\s*", "", text)
    text = re.sub(r"^COMPONENTS (\d+) ;", lambda m: f"COMPONENTS {int(m.group(1)) - len(components)} ;", text, flags=re.M)
    return re.sub(r"^NETS (\d+) ;", lambda m: f"NETS {int(m.group(1)) - len(nets)} ;", text, flags=re.M)


def spare_clock_tied(text):
    """The first spare flop's clock pin moved from its clock net onto its group's tie net."""
    flop = re.search(r"^\s*- ((spare_\d+_)\S*flop\S*) SDFH", text, re.M)
    if not flop:
        return text
    pin = f"( {flop.group(1)} CLK )"
    text = text.replace(pin + " ", "", 1) if pin + " " in text else text.replace(pin, "", 1)
    return re.sub(rf"^(\s*- {flop.group(2)}low )", lambda match: f"{match.group(1)}{pin} ", text, count=1, flags=re.M)


def main():
    os.chdir(REPOSITORY)
    os.makedirs(WORK, exist_ok=True)
    phys_dir = os.environ.get("PHYS_DIR", "build/phys")
    tile_def = f"{phys_dir}/tile/place.def"
    engine_def = f"{phys_dir}/engine/place.def"

    # Each case: level, check that must fail, overrides of the check's inputs
    cases = [
        ("tile", "tile_pin_sides",
         {"FLOORPLAN_DEF": lambda: broken_copy(tile_def, "tile_pin_east.def", pin_to_east)}),
        ("tile", "tile_outline",
         {"FLOORPLAN_DEF": lambda: broken_copy(tile_def, "tile_narrowed.def", tile_narrowed)}),
        ("engine", "engine_outline",
         {"FLOORPLAN_DEF": lambda: broken_copy(engine_def, "engine_narrowed.def", engine_narrowed)}),
        ("tile", "tile_utilization_setting",
         {"FLOORPLAN_SETTINGS": lambda: broken_copy("flow/tile/settings.tcl", "tile_settings.tcl", utilization_raised)}),
        ("engine", "engine_tile_rows",
         {"FLOORPLAN_DEF": lambda: broken_copy(engine_def, "engine_tile_turned.def", tile_turned)}),
        ("engine", "engine_inputs",
         {"FLOORPLAN_DEF": lambda: os.path.join(WORK, "missing.def")}),
        ("tile", "tile_scan_chains",
         {"FLOORPLAN_DEF": lambda: broken_copy(tile_def, "tile_flop_off_chain.def", flop_off_chain)}),
        ("tile", "tile_utilization",
         {"FLOORPLAN_DEF": lambda: broken_copy(tile_def, "tile_extra_flop.def", extra_flop)}),
    ]

    # Spare groups, where a release's steps add them
    if "RELEASE_STEPS" in os.environ:
        cases += [
            ("tile", "tile_spares",
             {"FLOORPLAN_DEF": lambda: broken_copy(tile_def, "tile_group_removed.def", group_removed)}),
            ("engine", "engine_spares",
             {"FLOORPLAN_DEF": lambda: broken_copy(engine_def, "engine_group_removed.def", group_removed)}),
            ("tile", "tile_spares",
             {"FLOORPLAN_DEF": lambda: broken_copy(tile_def, "tile_spare_clock_tied.def", spare_clock_tied)}),
        ]
    else:
        print("SKIP tile_spares and engine_spares: no release steps, so the layouts hold no spare group to remove")

    originals = {}
    misses = 0
    for level, check, overrides in cases:
        if level not in originals:
            originals[level] = run_check(level)[1]
        try:
            files = {key: make() for key, make in overrides.items()}
        except (OSError, RuntimeError, AttributeError) as error:
            print(f"FAIL {check}: no broken input ({error})")
            misses += 1
            continue
        code, verdicts, output = run_check(level, **files)
        broken = " ".join(os.path.basename(path) for path in files.values())

        # The check must pass on the placed design, so that the failure
        # comes from the break and not from the design.
        baseline = originals[level].get(check, "PASS" if check.endswith("_inputs") else "missing")
        if code == 1 and verdicts.get(check) == "FAIL" and baseline == "PASS":
            print(f"PASS {check} fails on {broken}")
        else:
            print(f"FAIL {check} on {broken}: exit {code}, {verdicts.get(check, 'no line')}, "
                  f"on the placed design {baseline}")
            print(output, end="")
            misses += 1

    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
