#!/usr/bin/env python3
"""Induction step for each assertion of a Yosys SMT-LIB model, one solver call an assertion."""
import argparse
import concurrent.futures
import re
import subprocess
import sys
import time


# Every assertion holds in the first depth states, and the last one must hold as well. The
# assertions that fail are named, with the wires asked for in every state of the step.
def step_query(model, module, depth, index, wires):
    states = [f"s{k}" for k in range(depth + 1)]
    lines = ["(set-option :produce-models true)", "(set-logic QF_AUFBV)", model]
    for state in states:
        lines.append(f"(declare-fun {state} () |{module}_s|)")
        lines.append(f"(assert (|{module}_h| {state}))")
        lines.append(f"(assert (|{module}_u| {state}))")
    for before, after in zip(states, states[1:]):
        lines.append(f"(assert (|{module}_t| {before} {after}))")
    for state in states[:-1]:
        lines.append(f"(assert (|{module}_a| {state}))")
    if index is not None:
        lines.append(f"(assert (not (|{module}_a {index}| {states[-1]})))")
    lines.append("(check-sat)")
    if wires:
        terms = " ".join(f"(|{module}_n {wire}| {state})" for wire in wires for state in states)
        lines.append(f"(get-value ({terms}))")
    lines.append("(exit)")
    return "\n".join(lines) + "\n"


def check(args, model, module, index):
    start = time.time()
    try:
        result = subprocess.run([args.solver], input=step_query(model, module, args.depth, index, args.wire),
                                capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return index, "timeout", time.time() - start, ""
    verdict = result.stdout.split("\n", 1)[0].strip() or "error"
    return index, verdict, time.time() - start, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model", help="SMT-LIB model written by write_smt2 -wires")
    parser.add_argument("--depth", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=900, help="seconds a solver call")
    parser.add_argument("--solver", default="yices-smt2")
    parser.add_argument("--only", type=int, nargs="*", help="assertion numbers")
    parser.add_argument("--match", help="regular expression on the assertion's source place")
    parser.add_argument("--wire", action="append", default=[], help="wire to show for a failing step")
    args = parser.parse_args()

    model = open(args.model).read()
    module = re.search(r"; yosys-smt2-module (\S+)", model).group(1)
    asserts = {int(i): place for i, place in re.findall(r"; yosys-smt2-assert (\d+) \S+ (\S+)", model)}
    numbers = sorted(asserts) if args.only is None else args.only
    if args.match:
        numbers = [index for index in numbers if re.search(args.match, asserts[index])]
    if not numbers:
        print("induct_each: no assertion to check")
        sys.exit(1)

    # Steps that no state can take would prove every assertion
    index, verdict, seconds, out = check(args, model, module, None)
    if verdict != "sat":
        print(f"induct_each: no step satisfies the assumptions and assertions ({verdict}), nothing is proved")
        sys.exit(1)

    proved = 0
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        jobs = [pool.submit(check, args, model, module, index) for index in numbers]
        for job in concurrent.futures.as_completed(jobs):
            index, verdict, seconds, out = job.result()
            if verdict == "unsat":
                proved += 1
                print(f"induct_each: assertion {index} ({asserts[index]}) inductive, {seconds:.0f} s", flush=True)
            elif verdict == "sat":
                print(f"induct_each: assertion {index} ({asserts[index]}) FAILS the step, {seconds:.0f} s", flush=True)
                print(out.split("\n", 1)[1].strip()[:4000], flush=True)
            else:
                print(f"induct_each: assertion {index} ({asserts[index]}) undecided ({verdict}), {seconds:.0f} s",
                      flush=True)
    print(f"induct_each: {proved} of {len(numbers)} assertions inductive at depth {args.depth}")
    sys.exit(0 if proved == len(numbers) else 1)


if __name__ == "__main__":
    main()
