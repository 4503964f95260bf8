#!/usr/bin/env python3
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

# name, property it must break, proof task, file, text, replacement
MUTANTS = [
    ("piece_not_a_cause", "taken_with_halt", "queue", "rtl/desc_queue.sv",
     "halt_overflow <= (overflow | piece_behind) & ~copy_done;",
     "halt_overflow <= overflow & ~copy_done;"),
    ("overflow_masks_reject", "two_causes", "queue", "rtl/desc_queue.sv",
     "halt_reject <= refuse & ~copy_done;",
     "halt_reject <= refuse & ~copy_done & ~overflow & ~piece_behind;"),
    ("overflow_retakes_cause", "held_while_halted", "queue", "rtl/desc_queue.sv",
     "if (!halt) begin",
     "if (!halt || overflow) begin"),
    ("gate_misses_apply", "cleared_by_apply", "queue", "rtl/desc_queue.sv",
     "| piece_behind | copy_done | reject",
     "| piece_behind | reject"),
    ("apply_keeps_reject", "apply_cycle_cause", "queue", "rtl/desc_queue.sv",
     "halt_reject <= refuse & ~copy_done;",
     "halt_reject <= refuse;"),
    ("reset_keeps_reject", "cleared_by_reset", "queue", "rtl/desc_queue.sv",
     "halt <= 1'b0;\n      halt_reject <= 1'b0;",
     "halt <= 1'b0;\n      halt_reject <= halt_reject;"),
    ("piece_does_not_halt", "halt_has_cause", "queue", "rtl/desc_queue.sv",
     "halt <= (halt | refuse | overflow | piece_behind) & ~copy_done;",
     "halt <= (halt | refuse | overflow) & ~copy_done;"),
    ("status_overflow_masked", "status_follows_queue", "top", "rtl/riobamba_ece.sv",
     "status_halt_overflow <= halt_overflow;",
     "status_halt_overflow <= halt_overflow & ~halt_reject;"),
    ("status_reset_keeps_reject", "status_has_cause", "top", "rtl/riobamba_ece.sv",
     "status_halt_reject <= 1'b0;",
     "status_halt_reject <= halt_reject;"),
    ("reject_sync_from_overflow", "sync_first_stage", "top", "rtl/ring_node.sv",
     ".d  (halt_reject),",
     ".d  (halt_overflow),"),
    ("single_flop_sync", "sync_last_stage", "top", "rtl/sync_cell.sv",
     "q <= first;",
     "q <= d;"),
    ("status_bits_swapped", "status_response", "top", "rtl/ring_node.sv",
     "halt_overflow_sync, halt_reject_sync,",
     "halt_reject_sync, halt_overflow_sync,"),
]

COPIED = ["rtl", "formal", "tb/cells", "tb/macros"]


def failed_properties(log):
    # properties with a counterexample from the initial state, not only from induction
    found = set()
    kind = None
    for line in log.splitlines():
        trace = re.search(r"counterexample trace \[(\w+)\]", line)
        if trace:
            kind = trace.group(1)
            continue
        failed = re.search(r"failed assertion \S*\.(\w+) at ", line)
        if failed and kind == "basecase":
            found.add(failed.group(1))
    return found


def run(out, name, prop, task, path, text, replacement):
    tree = out / name
    shutil.rmtree(tree, ignore_errors=True)
    for folder in COPIED:
        shutil.copytree(folder, tree / folder)

    source = (tree / path).read_text()
    if source.count(text) != 1:
        return f"FAIL {name}: the text to mutate is found {source.count(text)} times in {path}", False
    (tree / path).write_text(source.replace(text, replacement))

    start = time.monotonic()
    result = subprocess.run(["sby", "-f", "-j", "2", "--prefix", "run", "formal/halt_cause.sby", task],
                            cwd=tree, capture_output=True, text=True, timeout=900)
    seconds = time.monotonic() - start
    log = result.stdout + result.stderr
    (tree / "sby.log").write_text(log)

    status = re.search(r"DONE \((\w+), rc=\d+\)", log)
    status = status.group(1) if status else "none"
    broken = failed_properties(log)
    listed = ", ".join(sorted(broken)) or "none"
    killed = result.returncode != 0 and status == "FAIL" and prop in broken
    verdict = "killed" if killed else "FAIL"
    return f"{verdict} {name} ({path}, {task}, {seconds:.0f} s): {status}, counterexamples for {listed}", killed


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    every = True
    lines = []
    for mutant in MUTANTS:
        line, killed = run(out, *mutant)
        print(line, flush=True)
        lines.append(line)
        every = every and killed
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    if not every:
        print("formal mutants: some proof did not fail on its mutant", file=sys.stderr)
        return 1
    print(f"formal mutants: all {len(MUTANTS)} proofs failed on their mutants")
    return 0


if __name__ == "__main__":
    sys.exit(main())
