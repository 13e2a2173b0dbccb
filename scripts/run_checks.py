#!/usr/bin/env python3
"""Run the project's checks as make targets and print one closing line."""

import argparse
import concurrent.futures
import pathlib
import subprocess
import sys
import time

KNOWN_FAILURES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "known_failures.txt"

# The longest checks start first, so that none of them starts late behind
# the short ones: the synthesis (check-fwd-clock and check-pack wait for
# it), the four-state run and the longest Verilator and Icarus builds.
# Every other check keeps its place in the list.
LONG_CHECKS = ("synth", "xprop-top-short", "sysrx_rx_path", "lanecore-core", "systx-frames", "core_merger")


def load_known_failures():
    known = {}
    if not KNOWN_FAILURES.exists():
        return known
    for number, line in enumerate(KNOWN_FAILURES.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        name, separator, reason = line.partition(" ")
        if not separator or not reason.strip():
            sys.exit(f"{KNOWN_FAILURES}:{number}: a known failure needs a reason")
        known[name] = reason.strip()
    return known


def run_one(name, build):
    log = build / "checks" / f"{name}.log"
    start = time.monotonic()
    with log.open("w") as handle:
        result = subprocess.run(["make", "--no-print-directory", f"check-{name}"],
                                stdout=handle, stderr=subprocess.STDOUT)
    return name, result.returncode, time.monotonic() - start, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("checks", nargs="*")
    args = parser.parse_args()

    if not args.checks:
        print("no checks registered")
        print("0 passed, 1 failed")
        return 1

    build = pathlib.Path(args.build)
    (build / "checks").mkdir(parents=True, exist_ok=True)
    known = load_known_failures()
    unknown = sorted(set(known) - set(args.checks))
    if unknown:
        print("known failures name checks that do not exist: " + " ".join(unknown))
        print("0 passed, 1 failed")
        return 1

    order = [name for name in LONG_CHECKS if name in args.checks]
    order += [name for name in args.checks if name not in order]
    passed, failed, expected = [], [], []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_one, name, build) for name in order]
        for future in concurrent.futures.as_completed(futures):
            name, code, seconds, log = future.result()
            if code == 0 and name in known:
                failed.append(name)
                print(f"FAIL  {name} ({seconds:.0f} s): listed as a known failure but passed, update tests/known_failures.txt")
            elif code == 0:
                passed.append(name)
                print(f"PASS  {name} ({seconds:.0f} s)")
            elif name in known:
                expected.append(name)
                print(f"MISS  {name} ({seconds:.0f} s): known failure, {known[name]}")
            else:
                failed.append(name)
                print(f"FAIL  {name} ({seconds:.0f} s), log {log}")
                tail = log.read_text(errors="replace").splitlines()[-25:]
                for line in tail:
                    print(f"      | {line}")
            sys.stdout.flush()

    if expected:
        print(f"known failures, listed in README: {len(expected)} ({' '.join(sorted(expected))})")
    print(f"{len(passed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
