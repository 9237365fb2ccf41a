#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import pathlib
import re
import shlex
import subprocess
import sys
import time


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def run_one(arguments, period_ns, plusargs):
    name = run_name(plusargs)
    command = shlex.split(arguments.command) + plusargs.split() + [f"+period_ns={period_ns}"]
    if arguments.trace:
        command.append(f"+port_trace={pathlib.Path(arguments.trace).resolve() / (name + '.trace')}")
    log_path = pathlib.Path(arguments.logs) / f"{name}.log"
    started = time.monotonic()
    with open(log_path, "w") as log:
        log.write(shlex.join(command) + "\n")
        log.flush()
        status = subprocess.run(command, cwd=arguments.workdir, stdout=log, stderr=subprocess.STDOUT).returncode
    seconds = time.monotonic() - started
    lines = log_path.read_text().splitlines()[1:]
    verdict = "no verdict"
    if any(line.startswith("BENCH FAIL") for line in lines):
        verdict = "BENCH FAIL"
    elif any(line.strip() == "BENCH PASS" for line in lines):
        verdict = "BENCH PASS"
    missing = [pattern for pattern in arguments.expect if not any(re.search(pattern, line) for line in lines)]
    return name, status, verdict, missing, seconds, log_path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--command", required=True, help="simulator command that builds and runs the bench")
    parser.add_argument("--workdir", default=".")
    parser.add_argument("--logs", required=True)
    parser.add_argument("--select", action="append", default=[], help="run name, such as test=core_reset")
    parser.add_argument("--trace", help="folder for the port traces of the runs")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--require-pass", action="store_true")
    parser.add_argument("--expect", action="append", default=[], help="pattern that some line of every run must match")
    arguments = parser.parse_args()

    with open(arguments.design) as design_file:
        design = json.load(design_file)
    period_ns = design["clocks"][0]["period_ns"]
    runs = design["bench"]["plusargs"]
    if arguments.select:
        unknown = [name for name in arguments.select if name not in map(run_name, runs)]
        if unknown:
            sys.exit(f"no bench run named {', '.join(unknown)}")
        runs = [plusargs for plusargs in runs if run_name(plusargs) in arguments.select]
    pathlib.Path(arguments.logs).mkdir(parents=True, exist_ok=True)
    if arguments.trace:
        pathlib.Path(arguments.trace).mkdir(parents=True, exist_ok=True)

    failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        results = list(pool.map(lambda plusargs: run_one(arguments, period_ns, plusargs), runs))
    for name, status, verdict, missing, seconds, log_path in results:
        print(f"{name}: exit {status}, {verdict}, {seconds:.1f} s")
        if arguments.require_pass and (status != 0 or verdict != "BENCH PASS"):
            failed += 1
            reasons = [line for line in log_path.read_text().splitlines()[1:]
                       if re.search(r"error|BENCH FAIL", line, re.IGNORECASE) and "warning" not in line]
            for line in reasons[:10]:
                print(f"  {line}")
        for pattern in missing:
            failed += 1
            print(f"  no line matches {pattern!r} in {log_path}")
    if failed:
        sys.exit(f"{failed} failures in {len(results)} runs")


if __name__ == "__main__":
    main()
