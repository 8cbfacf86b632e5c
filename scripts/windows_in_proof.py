#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time

RULES = "scripts/windows_in_proof.sv"
SATURATING = ["early_last", "late_last", "bank_conflict", "bad_entry", "read_ahead", "extra_close", "zero_fill"]
COUNTERS = ["windows_in", "windows_out"] + SATURATING
ASSERTIONS = [f"{rule}_{name}" for rule in ("reset", "clear", "step") for name in ["in", "out"] + SATURATING] + \
    [f"read_{name}_answer" for name in ["in", "out"] + SATURATING]
WIDTHS = ["windows_in", "windows_out", "counter"]
COLUMNS = [("rst_n", "rst_n", 1), ("start", "window_start", 1), ("done", "window_done", 1),
           ("windows_in", "windows_in", 32), ("windows_out", "windows_out", 32), ("early", "rules.early_last", 16),
           ("late", "rules.late_last", 16), ("conflict", "rules.bank_conflict", 16), ("bad", "rules.bad_entry", 16),
           ("ahead", "rules.read_ahead", 16), ("extra", "rules.extra_close", 16), ("zero", "rules.zero_fill", 16)]
TOOLS = ["sby", "yosys", "yosys-smtbmc", "z3"]
DEPTH = 4
TIMEOUT = 120
DONE = re.compile(r"DONE \((\w+), rc=(\d+)\)")
RETURNED = re.compile(r"summary: engine_0 \(.*\) returned (\w+) for (\w+)")
FAILED = re.compile(r"failed assertion \S*\.\\?rules\.(\w+) at \S+(?: step (\d+))?")
TRACE = re.compile(r"counterexample trace \[(\w+)\]: (\S+)")


class ProofError(Exception):
    pass


def job(rtl, rules, timeout):
    return f"""[options]
mode prove
depth {DEPTH}
timeout {timeout}

[engines]
smtbmc z3

[script]
read_slang {os.path.basename(rtl)} {os.path.basename(rules)} --top xtc_regs
prep -top xtc_regs

[files]
{os.path.abspath(rtl)}
{os.path.abspath(rules)}
"""


def read_trace(path):
    traced = [signal for heading, signal, width in COLUMNS]
    names = {}
    scope = []
    values = {}
    steps = []
    time_now = None
    with open(path) as trace:
        for line in trace:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var" and ".".join(scope[1:] + [words[4]]) in traced:
                names[words[3]] = ".".join(scope[1:] + [words[4]])
            elif words[0].startswith("#"):
                if time_now is not None and time_now % 10 == 0:
                    steps.append(dict(values))
                time_now = int(words[0][1:])
            elif words[0].startswith("b") and len(words) == 2 and words[1] in names:
                values[names[words[1]]] = words[0][1:]
            elif words[0][0] in "01xz" and words[0][1:] in names:
                values[names[words[0][1:]]] = words[0][0]
    if time_now is not None and time_now % 10 == 0:
        steps.append(dict(values))
    return steps


def show_trace(path, last):
    print(f"counter proof: counterexample {path}")
    sizes = [max(len(heading), 2 + width // 4 if width > 1 else 1) for heading, signal, width in COLUMNS]
    print("step " + " ".join(f"{heading:>{size}}" for (heading, signal, width), size in zip(COLUMNS, sizes)))
    for step, values in enumerate(read_trace(path)[:last + 1]):
        cells = []
        for (heading, signal, width), size in zip(COLUMNS, sizes):
            bits = values.get(signal, "x")
            if width > 1 and set(bits) <= set("01"):
                bits = f"0x{int(bits, 2):0{width // 4}x}"
            cells.append(f"{bits:>{size}}")
        print(f"{step:>4} " + " ".join(cells))


def run(arguments):
    missing = [tool for tool in TOOLS if shutil.which(tool) is None]
    if missing:
        raise ProofError(f"{', '.join(missing)} not installed")
    for path in (arguments.rtl, arguments.rules):
        if not os.path.isfile(path):
            raise ProofError(f"{path} not found")

    shutil.rmtree(arguments.work, ignore_errors=True)
    os.makedirs(arguments.work)
    with open(os.path.join(arguments.work, "windows_in.sby"), "w") as job_file:
        job_file.write(job(arguments.rtl, arguments.rules, arguments.timeout))
    print(f"counter proof: {arguments.rtl} with {arguments.rules}, LANES default")
    print(f"counter proof: k-induction to depth {DEPTH}, smtbmc z3, limit {arguments.timeout} s")

    # sby stops itself at the limit; the process group is ended only if it does not
    log_path = os.path.join(arguments.work, "sby.log")
    started = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen(["sby", "-f", "windows_in.sby"], cwd=arguments.work, stdout=log,
                                   stderr=subprocess.STDOUT, start_new_session=True)
        try:
            process.wait(timeout=arguments.timeout + 30)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise ProofError(f"sby still running after {arguments.timeout + 30} s, log {log_path}")
    seconds = time.time() - started
    with open(log_path) as log:
        text = log.read()

    found = []
    model = os.path.join(arguments.work, "windows_in", "model", "design_smt2.smt2")
    if os.path.isfile(model):
        with open(model) as smt2:
            lines = smt2.read().splitlines()
        found = [line.split()[3].split(".")[-1] for line in lines if line.startswith("; yosys-smt2-assert ")]
        widths = {line.split()[2]: line.split()[3] for line in lines if line.startswith("; yosys-smt2-wire ")}
        print(f"counter proof: {len(found)} assertions: {' '.join(sorted(found))}")
        print("counter proof: " + ", ".join(f"{wire} {widths.get(wire, '?')} bits" for wire in WIDTHS))

    for result, part in RETURNED.findall(text):
        print(f"counter proof: {part} {result.lower()}")
    print(f"counter proof: {seconds:.1f} s, log {log_path}")

    done = DONE.search(text)
    if done is None:
        raise ProofError(f"sby ended with status {process.returncode} and no result, log {log_path}")
    if done.group(1) == "PASS" and process.returncode == 0:
        absent = [name for name in ASSERTIONS if name not in found]
        if absent:
            raise ProofError(f"assertions {' '.join(absent)} missing from the model")
        return []

    # a basecase trace is a real failure; an induction trace alone leaves the proof undecided
    traces = {}
    part = None
    for line in text.splitlines():
        trace = TRACE.search(line)
        failure = FAILED.search(line)
        if trace:
            part = trace.group(1)
            traces[part] = (trace.group(2), [])
        elif failure and part:
            traces[part][1].append(failure.groups())
    problems = []
    for part in ("basecase", "induction"):
        if part in traces:
            trace, failures = traces[part]
            last = max([int(step) for name, step in failures if step], default=DEPTH)
            show_trace(os.path.join(arguments.work, trace), last)
            if part == "basecase":
                problems = [f"{name} fails at step {step or 0}" for name, step in failures]
            else:
                problems = [f"{name} fails the induction step, undecided" for name, step in failures]
            break
    if not problems:
        errors = [line.split("ERROR:", 1)[1].strip() for line in text.splitlines() if "ERROR:" in line]
        problems.append(f"result {done.group(1)}, not a proof" + (f" ({errors[0]})" if errors else ""))
    return problems


def main():
    parser = argparse.ArgumentParser(description="Proof of the counters of the register file.")
    parser.add_argument("--rtl", default="rtl/xtc_regs.sv", help="register file source")
    parser.add_argument("--rules", default=RULES, help="checker bound into xtc_regs")
    parser.add_argument("--work", default=os.path.join(os.environ.get("XTC_CHECK_DIR", "build/checks"),
                                                       "windows_in_proof"), help="folder for the job and logs")
    parser.add_argument("--timeout", type=int, default=TIMEOUT, help="seconds before the proof counts as failed")
    arguments = parser.parse_args()
    if arguments.timeout < 1:
        parser.error("--timeout must be at least 1 s")

    try:
        problems = run(arguments)
    except (ProofError, OSError) as error:
        problems = [str(error)]
    for problem in problems:
        print(f"counter proof: {problem}")
    if problems:
        print(f"PROOF FAIL {' '.join(COUNTERS)}: {problems[0]}")
        return 1
    print(f"PROOF PASS {' '.join(COUNTERS)}: {len(ASSERTIONS)} assertions hold from every state")
    return 0


if __name__ == "__main__":
    sys.exit(main())
