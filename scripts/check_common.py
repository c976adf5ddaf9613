# Common parts of the checks

import os
import re
import shlex
import subprocess
import sys
import threading

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_MODELS = os.path.join(FLOW_HOME, "platforms", "asap7", "verilog", "stdcell")
KIT_MODEL_FILES = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
                   "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
                   "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v")
CLOSING_LINE = re.compile(r"^(\d+) passed, (\d+) failed$")


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def expect(self, label, ok, detail=""):
        if ok:
            self.passed += 1
            print(f"PASS {label}", flush=True)
        else:
            self.failed += 1
            print(f"FAIL {label} {detail}".rstrip(), flush=True)

    def close(self):
        print(f"{self.passed} passed, {self.failed} failed", flush=True)
        sys.exit(1 if self.failed else 0)


# Run a check's main and fail it on a crash, so that it still ends with its closing line

def run_main(main):
    try:
        main()
    except Exception as error:
        print(f"FAIL the check stopped: {type(error).__name__}: {error}", flush=True)
        print("0 passed, 1 failed", flush=True)
        sys.exit(1)


# Cell models of every Vt flavour
# The kit has RVT models only. The LVT and SLVT copies rename the modules and share the RVT
# files' primitives, which the RVT files define once behind guards.

def write_cell_models(folder):
    os.makedirs(folder, exist_ok=True)
    files = []
    for flavour in ("R", "L", "SL"):
        for name in KIT_MODEL_FILES:
            source = os.path.join(KIT_MODELS, name)
            if not os.path.exists(source):
                raise FileNotFoundError(source)
            if flavour == "R":
                files.append(source)
                continue
            with open(source) as handle:
                text = handle.read()
            text = re.sub(r"\b(\w+_ASAP7_75t)_R\b", rf"\1_{flavour}", text)
            target = os.path.join(folder, name.replace("_RVT_", f"_{flavour}VT_").replace("empty", f"empty_{flavour}"))
            with open(target, "w") as handle:
                handle.write(text)
            files.append(target)
    return files


def write_file_list(path, files):
    missing = [name for name in files if not os.path.exists(name)]
    with open(path, "w") as handle:
        for name in files:
            handle.write(os.path.abspath(name) + "\n")
    return missing


# Run a command from a template and keep its log
# Returns the exit status and the counts of the run's closing line, or None where it has none.

def run_template(template, fields, log_path, timeout, echo=None):
    command = template.format(**fields)
    print(f"running: {command}", flush=True)
    closing = None
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(shlex.split(command), stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                       text=True, errors="replace")
        except OSError as error:
            print(f"could not start: {error}", flush=True)
            return 127, None

        # End a run that overstays its time
        timer = threading.Timer(timeout, process.kill)
        timer.start()
        for line in process.stdout:
            log.write(line)
            stripped = line.strip()
            match = CLOSING_LINE.match(stripped)
            if match:
                closing = (int(match.group(1)), int(match.group(2)))
            if echo and echo(stripped):
                print(f"  {stripped}", flush=True)
        status = process.wait()
        expired = not timer.is_alive()
        timer.cancel()
        if expired:
            print(f"timed out after {timeout} s", flush=True)
            return 124, None
    return status, closing


# Planted faults
# Each fault runs this same script again with --fault, in a folder of its own, and must end in a
# closing line with a failure. A crash or a pass leaves the check unproven.

def run_planted(tally, faults, work, timeout, extra=()):
    arguments = []
    skip = False
    for word in sys.argv[1:]:
        if skip:
            skip = False
            continue
        if word == "--planted":
            skip = True
            continue
        if word.startswith("--planted="):
            continue
        arguments.append(word)
    for fault in faults:
        folder = os.path.join(work, f"planted_{fault}")
        os.makedirs(folder, exist_ok=True)
        log = os.path.join(folder, "check.log")
        print(f"planted fault {fault}: running, log in {log}", flush=True)
        command = [sys.executable, sys.argv[0]] + arguments + list(extra) + ["--fault", fault, "--work", folder]
        with open(log, "w") as handle:
            try:
                status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
            except subprocess.TimeoutExpired:
                status = 124
        closing = None
        planted = False
        with open(log, errors="replace") as handle:
            for line in handle:
                match = CLOSING_LINE.match(line.strip())
                if match:
                    closing = (int(match.group(1)), int(match.group(2)))
                planted = planted or "fault planted:" in line
        tally.expect(f"planted fault {fault} fails the check",
                     planted and status == 1 and closing is not None and closing[1] > 0,
                     f"planted {planted}, exit {status}, closing line {closing}")
