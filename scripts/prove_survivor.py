#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# prove_survivor.py
# Equivalence of a design with and without one mutant
# ---------------------------------------------------------------------------
import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

SLICE_FILES = [
    "rtl/pg_pkg.sv", "rtl/common/pg_clock_gate.sv", "tests/proofs/cells.v",
    "rtl/slice/paint_slice.sv", "rtl/slice/slice_atan.sv", "rtl/slice/slice_atan_table.sv",
    "rtl/slice/slice_context.sv", "rtl/slice/slice_interp.sv", "rtl/slice/slice_isqrt.sv",
    "rtl/slice/slice_perspective.sv", "rtl/slice/slice_ramp_port.sv", "rtl/slice/slice_recip.sv",
    "rtl/slice/slice_recip_seed.sv", "rtl/slice/slice_spread.sv", "rtl/slice/slice_stepper.sv",
    "rtl/slice/slice_sweep.sv",
]

# Each case names the smallest design that holds the mutant and every reader
# of the changed net, and the edits that make the mutant from the RTL. The bad
# edit is a change that does reach an output: the proof must fail on it.
CASES = {
    "context_k4": {
        "mutant": "u_slice0.u_context1.k4[14] stuck at 1",
        "top": "paint_slice",
        "files": SLICE_FILES,
        "method": "induct",
        # ctx1_k4 has one reader, the sweep
        "edit": ("rtl/slice/paint_slice.sv", [
            ("    .ctx1_k4    (ctx1_k4),\n", "    .ctx1_k4    (ctx1_k4 | 24'h{mask}),\n"),
        ]),
        # the changed net itself stays out of the correspondence
        "unmatched": ["u_sweep.ctx1_k4"],
        "good": {"mask": "004000"},
        "bad": {"mask": "800000"},
    },
    "queue_slot_valid": {
        "mutant": "u_ramp_xbar.g_lane[0].u_queue.slot_valid[1] not loaded from the store (!store_empty stuck at 0)",
        "top": "ramp_side_queue",
        "files": ["rtl/top/gen_ramp_queue_ctrl.sv", "rtl/top/gen_ramp_queue.sv",
                  "tests/proofs/ramp_side_queue.sv"],
        "method": "search",
        "edit": ("rtl/top/gen_ramp_queue.sv", [
            ("          slot_valid[s]  <= store_valid[read_pointer];\n",
             "          {line}\n"),
        ]),
        # the mutant keeps slot 1's old bit; the bad edit loads 0 into it
        "good": {"line": "if (s == 0) slot_valid[s] <= store_valid[read_pointer];"},
        "bad": {"line": "slot_valid[s] <= (s == 0) ? store_valid[read_pointer] : 1'b0;"},
    },
    "access_done_reset": {
        "mutant": "u_ramp_xbar.u_access.acc_done never reset",
        "top": "ramp_access_target",
        "files": ["rtl/common/pg_sync2.sv", "rtl/top/gen_ahb_target.sv",
                  "rtl/top/gen_ramp_access.sv", "tests/proofs/ramp_access_target.sv"],
        "method": "search",
        "edit": ("rtl/top/gen_ramp_access.sv", [
            ("      acc_done   <= 1'b0;\n", ""),
            ("      acc_done   <= done_data;\n", ""),
            ("  always_ff @(posedge paint_clk) begin\n    if (acc_take) begin\n",
             "  always_ff @(posedge paint_clk) begin\n    acc_done <= {source};\n"
             "  end\n\n  always_ff @(posedge paint_clk) begin\n    if (acc_take) begin\n"),
        ]),
        # the bad edit also ends every access one cycle early
        "good": {"source": "done_data"},
        "bad": {"source": "done_issue"},
    },
}


def fail(message):
    print(f"prove-survivor: FAIL: {message}")
    sys.exit(1)


def make_gate(case, values, out):
    path, edits = case["edit"]
    with open(os.path.join(ROOT, path)) as f:
        text = f.read()
    for old, new in edits:
        if text.count(old) != 1:
            fail(f"{path} no longer holds the text that the edit replaces: {old.strip()!r}")
        text = text.replace(old, new.format(**values))
    gate_path = os.path.join(out, "gate_" + os.path.basename(path))
    with open(gate_path, "w") as f:
        f.write(text)
    return path, gate_path


def read_design(files, top, name):
    # Assertions stay out: the RTL asserts on its environment, which the free
    # inputs of a proof need not respect.
    paths = " ".join(os.path.join(ROOT, f) if not os.path.isabs(f) else f for f in files)
    return [
        f"read_slang --top {top} --ignore-timing --ignore-assertions --single-unit {paths}",
        f"hierarchy -top {top}",
        "proc",
        "flatten",
        "memory -nomap",
        "memory_map",
        "opt_clean",
        f"rename {top} {name}",
        f"design -stash {name}",
    ]


def run(command, log, timeout):
    with open(log, "w") as f:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=f, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran past {timeout} s (log {log})")
    with open(log) as f:
        return result.returncode, f.read()


def prove(case, values, out, timeout):
    original, gate_path = make_gate(case, values, out)
    gold_files = case["files"]
    gate_files = [gate_path if f == original else f for f in gold_files]
    top = case["top"]

    script = read_design(gold_files, top, "gold") + read_design(gate_files, top, "gate") + [
        "design -copy-from gold -as gold gold",
        "design -copy-from gate -as gate gate",
        "async2sync",
    ]
    if case["method"] == "induct":
        # register correspondence by name, then induction over it
        unmatched = os.path.join(out, "unmatched.txt")
        with open(unmatched, "w") as f:
            f.write("".join(name + "\n" for name in case.get("unmatched", [])))
        script += [
            f"equiv_make -blacklist {unmatched} gold gate equiv",
            "hierarchy -top equiv",
            "equiv_struct",
            "equiv_simple",
            "equiv_induct",
            "equiv_status -assert",
        ]
    else:
        # Unbounded search for a difference. The wrappers reset the paint
        # domain in the first cycle; registers without reset start at zero in
        # both designs.
        script += [
            "miter -equiv -flatten gold gate miter",
            "hierarchy -top miter",
            "opt -fast",
            "techmap",
            "opt -fast",
            "dffunmap",
            "setundef -zero -init",
            "aigmap",
            "opt_clean",
            f"write_aiger -zinit {out}/miter.aig",
        ]
    ys = os.path.join(out, "proof.ys")
    with open(ys, "w") as f:
        f.write("\n".join(script) + "\n")
    status, text = run(["yosys", "-q", "-l", f"{out}/yosys.log", "-s", ys], f"{out}/yosys.out",
                       timeout)

    if case["method"] == "induct":
        with open(f"{out}/yosys.log") as f:
            counts = re.findall(r"Of those cells (\d+) are proven and (\d+) are unproven", f.read())
        if not counts:
            fail(f"yosys gave no equivalence count, status {status} (log {out}/yosys.log)")
        proven, unproven = counts[-1]
        if status != 0 or unproven != "0":
            return False, f"{unproven} of {int(proven) + int(unproven)} equivalences unproven (log {out}/yosys.log)"
        return True, f"all {proven} matched registers and outputs proved equal by induction"

    if status != 0:
        fail(f"yosys ended with status {status} (log {out}/yosys.log)")
    status, text = run(["yosys-abc", "-c", f"read_aiger {out}/miter.aig; strash; pdr"],
                       f"{out}/abc.log", timeout)
    if "Property proved" in text:
        return True, "no reachable difference (pdr)"
    frame = re.search(r"asserted in frame (\d+)", text)
    if frame:
        return False, f"outputs differ in frame {frame.group(1)} (log {out}/abc.log)"
    fail(f"pdr gave no verdict (log {out}/abc.log)")


def main():
    parser = argparse.ArgumentParser(description="Prove a mutant equivalent to the RTL")
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("--bad", action="store_true", help="prove the bad edit instead, which must fail")
    parser.add_argument("--out", default=None)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    case = CASES[args.case]
    name = args.case + ("_bad" if args.bad else "")
    out = os.path.abspath(args.out or os.path.join(ROOT, "build/checks/survivors", name))
    os.makedirs(out, exist_ok=True)
    values = case["bad" if args.bad else "good"]
    proved, detail = prove(case, values, out, args.timeout)
    label = f"{args.case}{' (bad edit)' if args.bad else ''}: {case['mutant']}"
    if proved:
        print(f"prove-survivor: PASS {label}: {detail}")
        sys.exit(0)
    fail(f"{label}: {detail}")


if __name__ == "__main__":
    main()
