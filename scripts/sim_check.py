#!/usr/bin/env python3
"""Run a check's command and judge it by its exit code and its PASS or FAIL lines."""

import argparse
import os
import subprocess
import sys


def main():
    split = sys.argv.index("--") if "--" in sys.argv else len(sys.argv)
    command = sys.argv[split + 1:]
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("name", help="check name, as its PASS and FAIL lines give it")
    parser.add_argument("--log", required=True)
    parser.add_argument("--expect-failure", metavar="TEXT",
                        help="the command must fail and print a line that starts with TEXT")
    arguments = parser.parse_args(sys.argv[1:split])
    if not command:
        print(f"FAIL {arguments.name}: no command after --")
        sys.exit(1)

    lines = []
    os.makedirs(os.path.dirname(arguments.log) or ".", exist_ok=True)
    with open(arguments.log, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            print(f"FAIL {arguments.name}: {error}")
            sys.exit(1)
        for line in process.stdout:
            sys.stdout.write(line)
            log.write(line)
            lines.append(line.rstrip("\n"))
        process.wait()
    status = process.returncode

    # Self-test of a check on a broken input
    if arguments.expect_failure:
        seen = [line for line in lines if line.startswith(arguments.expect_failure)]
        if status != 0 and seen:
            print(f"PASS {arguments.name} selftest: the check failed as it must, with exit code {status}: {seen[0]}")
            return
        print(f"FAIL {arguments.name} selftest: exit code {status}, {len(seen)} lines starting '{arguments.expect_failure}'")
        sys.exit(1)

    if status == 0 and any(line.startswith(f"PASS {arguments.name}") for line in lines):
        return
    if not any(line.startswith(f"FAIL {arguments.name}") for line in lines):
        print(f"FAIL {arguments.name}: the run ended with exit code {status} and no result (log {arguments.log})")
    sys.exit(1)


if __name__ == "__main__":
    main()
