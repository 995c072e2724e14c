#!/usr/bin/env python3
"""Formal proofs that surviving mutants of the sign-off draw cannot change the design's behaviour."""

import argparse
import os
import pathlib
import re
import shutil
import signal
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
FOLDER = pathlib.Path("checks/mutants")
PROOFS = ["tail_phase", "buffer_coded", "plane_order"]
TASKS = ["proof", "reach", "wrong"]
TIMEOUT_S = 1200

# copies of the RTL with one expression replaced, which the .sby files read from $MUTANT_SOURCES
COPIES = {
    "mce_plane_store_mutant.sv": ("rtl/mce_plane_store.sv", [
        ("module mce_plane_store (", "module mce_plane_store_mutant ("),
        ("plane_ce <= cand_read | (pop & buffer_coded[pop_index]);", "plane_ce <= cand_read | (pop & 1'b1);"),
    ]),
    "mce_read_seq_nowait.sv": ("rtl/mce_read_seq.sv", [
        ("assign pair_req   = !active & tile_ready & credit_ok & cand_ok;",
         "assign pair_req   = !active & tile_ready & credit_ok;"),
    ]),
}


def write_copies(folder):
    folder.mkdir(parents=True, exist_ok=True)
    for name, (source, edits) in COPIES.items():
        text = (ROOT / source).read_text()
        for old, new in edits:
            if text.count(old) != 1:
                return f"{source} does not hold exactly one '{old}'"
            text = text.replace(old, new)
        (folder / name).write_text(text)
    return None


def run_task(proof, task, build, sources):
    work = build / f"{proof}_{task}"
    log = build / f"{proof}_{task}.log"
    started = time.monotonic()
    # sby starts solvers of its own, so a run past its time is stopped with its whole group
    process = subprocess.Popen(["sby", "-f", "-d", str(work), str(FOLDER / f"{proof}.sby"), task], cwd=ROOT,
                               env=dict(os.environ, MUTANT_SOURCES=str(sources)),
                               stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, start_new_session=True)
    try:
        output, _ = process.communicate(timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        output, _ = process.communicate()
        output += f"\nrun.py: stopped after {TIMEOUT_S} s\n"
    seconds = time.monotonic() - started
    log.write_text(output)
    done = re.search(r"DONE \((\w+), rc=(\d+)\)", output)
    status = done.group(1) if done else "ERROR"
    details = [line.split("summary: ", 1)[1] for line in output.splitlines() if "summary: " in line
               and re.search(r"successful proof|returned FAIL|failed assertion|reached cover|unreached", line)]
    return status, details, seconds, log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--proof", nargs="+", default=PROOFS, help="names of .sby files in checks/mutants")
    parser.add_argument("--tasks", nargs="+", default=["proof", "reach"], choices=TASKS)
    parser.add_argument("--build", help="folder for the solver runs and logs")
    args = parser.parse_args()
    build = pathlib.Path(args.build).resolve() if args.build else ROOT / "build/checks/mutants"
    build.mkdir(parents=True, exist_ok=True)

    missing = [str(FOLDER / f"{proof}.sby") for proof in args.proof if not (ROOT / FOLDER / f"{proof}.sby").is_file()]
    if shutil.which("sby") is None:
        missing.insert(0, "sby")
    if missing:
        print(f"mutants: {', '.join(missing)} missing")
        print("MUTANT PROOFS FAIL")
        return 1

    sources = build / "sources"
    problem = write_copies(sources)
    if problem:
        print(f"mutants: {problem}")
        print("MUTANT PROOFS FAIL")
        return 1

    # the task wrong drops what each proof rests on, to see the script fail
    failed = False
    for proof in args.proof:
        for task in args.tasks:
            status, details, seconds, log = run_task(proof, task, build, sources)
            passed = status == "PASS"
            print(f"{'PASS' if passed else 'FAIL'}  {proof} {task}  sby {status} in {seconds:.0f} s, log {log}")
            for line in details:
                print(f"      {line.strip()}")
            failed |= not passed
    print("MUTANT PROOFS FAIL" if failed else "MUTANT PROOFS PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
