import os
import resource
import subprocess
import time

VERILATOR = os.environ.get("VERILATOR", "verilator")
BUILD_JOBS = os.environ.get("GATESIM_JOBS", "2")

# Cell models from Liberty and OpenROAD netlists trip many lint rules that say
# nothing about function.
WARNINGS = ["-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
            "-Wno-TIMESCALEMOD", "-Wno-PINMISSING", "-Wno-IMPLICIT"]


def build(work, top, sources):
    directory = os.path.join(work, "obj")
    log = os.path.join(work, "build.log")
    os.makedirs(work, exist_ok=True)
    command = [VERILATOR, "--binary", "--timing", "-j", BUILD_JOBS, "--top-module", top,
               "--timescale", "1ns/1ps", "--x-assign", "unique", "--x-initial", "unique",
               "-Mdir", directory, "-CFLAGS", "-O1", *WARNINGS, *sources]
    started = time.time()
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        status = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT)
    binary = os.path.join(directory, "V" + top)
    peak = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 2**20
    return {"ok": status == 0 and os.path.isfile(binary), "seconds": time.time() - started, "log": log,
            "peak_gb": peak}


def run(work, top, plusargs, seed, timeout=1800):
    binary = os.path.join(work, "obj", "V" + top)
    log = os.path.join(work, "run.log")
    # Random start for every flop and memory, from the seed.
    command = [binary, *plusargs, "+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
    started = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
        output = result.stdout + result.stderr
        ok = result.returncode == 0
    except subprocess.TimeoutExpired:
        output = f"time-out after {timeout} s\n"
        ok = False
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n" + output)
    return {"ok": ok, "output": output, "seconds": time.time() - started, "log": log}
