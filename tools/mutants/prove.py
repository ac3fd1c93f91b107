#!/usr/bin/env python3
import argparse
import json
import os
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELLS = f"{KIT}/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
SRAM48 = f"{KIT}/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib"

ENGINE = ["rtl/clock_gate.sv", "rtl/sram_256x48.sv", "rtl/pmatrix_bank.sv",
          "rtl/rls_shift_round.sv", "rtl/rls_lane.sv", "rtl/rls_row_sum.sv", "rtl/rls_vector_file.sv",
          "rtl/rls_recip.sv", "rtl/rls_gain.sv", "rtl/rls_weight_unit.sv", "rtl/rls_sequencer.sv",
          "rtl/rls_engine.sv"]

# MUTANTS
# Each mutant is written into a copy of its file. Its netlist must be equal
# to the mutated RTL and, for "equivalent", to the original RTL as well.
# The control is a change that does show, so that a broken job cannot pass.
#
# The gain is proved with its products replaced by their operands, in the
# original and the mutant alike, because the checker finds no answer through
# the real products. A product is a function of the operands that take its
# place, and with RD_PIM zero and SK at -7 the gain shows the operand B whole,
# so equal gains here mean equal operands wherever a gain is written.
GAIN_OPERANDS = [
    ("41'(a_re_delay) * 41'($signed({1'b0, b_delay}))", "{a_re_delay, 1'b0, b_delay}"),
    ("41'(a_im_delay) * 41'($signed({1'b0, b_delay}))", "{a_im_delay, 1'b0, b_delay}"),
]

PROOFS = [
    dict(name="shift_round_right",
         file="rtl/rls_shift_round.sv",
         edits=[("right = 8'(MAX_RIGHT);", "right = 8'(MAX_RIGHT) ^ 8'd4;")],
         top="rls_shift_round", params=dict(IW=51, OW=26, SW=16),
         files=["rtl/rls_shift_round.sv"], expect="equivalent"),
    dict(name="shift_round_control",
         file="rtl/rls_shift_round.sv",
         edits=[("right = 8'(MAX_RIGHT);", "right = 8'(MAX_RIGHT) ^ 8'd2;")],
         top="rls_shift_round", params=dict(IW=51, OW=26, SW=16),
         files=["rtl/rls_shift_round.sv"], expect="different"),
    dict(name="gain_operand_reaches",
         file="rtl/rls_gain.sv",
         stand_in=GAIN_OPERANDS,
         edits=[("      b          <= '0;\n", ""),
                ("      b           <= rm;\n", ""),
                ("  // The operands wait a cycle here",
                 "  always_ff @(posedge clk) begin\n    b <= rm;\n  end\n\n"
                 "  // The operands wait a cycle here")],
         top="gain_seen", params=dict(TAPS=12), sequential=True, budget=300,
         files=["rtl/clock_gate.sv", "rtl/rls_shift_round.sv", "rtl/rls_gain.sv",
                "tools/mutants/gain_seen.sv"],
         expect="equivalent"),
    dict(name="gain_operand_control",
         file="rtl/rls_gain.sv",
         stand_in=GAIN_OPERANDS,
         edits=[("      b           <= rm;", "      b           <= rm ^ 16'd1;")],
         top="gain_seen", params=dict(TAPS=12), sequential=True, budget=300,
         files=["rtl/clock_gate.sv", "rtl/rls_shift_round.sv", "rtl/rls_gain.sv",
                "tools/mutants/gain_seen.sv"],
         expect="different"),
    dict(name="since_first_bit12",
         file="rtl/rls_engine.sv",
         edits=[("inc_sat(since_first);", "inc_sat(since_first ^ 16'h1000);"),
                ("since_first > meas_interval", "(since_first ^ 16'h1000) > meas_interval"),
                ("meas_interval <= since_first;", "meas_interval <= since_first ^ 16'h1000;")],
         top="rls_engine", params=dict(TAPS=12), sequential=True, sram=True, budget=300,
         files=ENGINE, expect="equivalent"),
]


def run(command, log, cwd):
    with open(log, "w") as out:
        return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd).returncode


def edit(name, text, edits):
    for old, new in edits:
        if text.count(old) != 1:
            raise RuntimeError(f"{name}: '{old.strip()}' found {text.count(old)} times")
        text = text.replace(old, new)
    return text


def write_copy(proof, work, folder, text):
    path = os.path.join(work, folder, os.path.basename(proof["file"]))
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as out:
        out.write(text)
    return [path if name == proof["file"] else os.path.join(ROOT, name) for name in proof["files"]]


# The stand-in edits go into both copies, the mutant's edits into one.
def mutate(proof, work):
    source = open(os.path.join(ROOT, proof["file"])).read()
    original = edit(proof["name"], source, proof.get("stand_in", []))
    mutant = edit(proof["name"], original, proof["edits"])
    if "stand_in" in proof:
        original_files = write_copy(proof, work, "original", original)
    else:
        original_files = [os.path.join(ROOT, name) for name in proof["files"]]
    return original_files, write_copy(proof, work, "mutant", mutant)


def job(proof, golden, work, threads, budget):
    libs = [CELLS] + ([SRAM48] if proof.get("sram") else [])
    lines = [
        "input_paths:",
        f"  - ['in/{golden}.v', 'in/{golden}.v.boxes']",
        f"  - ['in/net.v', 'in/{golden}.v.boxes']",
        f"verilog_design1_top: '{proof['top']}'",
        f"verilog_design2_top: '{proof['top']}'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in libs) + "]",
        "coarse_cells: true",
        "golden_x: free",
        "hints: ['in/stages']",
        f"threads: {threads}",
        f"budget_wall_s: {budget}",
        f"report_json: 'report_{golden}.json'",
        f"log_file: 'equiv_{golden}.log'",
    ]
    # Both designs run from the end of the core reset, because the
    # mutants differ only in what a reset leaves or in state that every
    # later pass rewrites.
    if proof.get("sequential"):
        lines += ["mode: reset", "reset: {rst_n: 0}", "reset_cycles: 2", "clock: ['clk']"]
    if proof["top"] == "rls_engine":
        lines += ["constants: {scan_en: 0}"]
    path = os.path.join(work, f"job_{golden}.yaml")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    return path


def prove(proof, out, threads, budget):
    work = os.path.realpath(os.path.join(out, proof["name"]))
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(os.path.join(work, "in"))
    begin = time.time()

    original_files, mutant_files = mutate(proof, work)
    params = [word for key, value in proof["params"].items() for word in ("-G", f"{key}={value}")]
    libs = [word for lib in [CELLS] + ([SRAM48] if proof.get("sram") else []) for word in ("--lib", lib)]
    top = ["--top", proof["top"]]

    # references and the mutant's netlist
    steps = [
        (["gatesyn", "ref"] + top + params + libs + ["-o", "in/ref.v"] + original_files, "ref.log"),
        (["gatesyn", "ref"] + top + params + libs + ["-o", "in/mut.v"] + mutant_files, "mut.log"),
        (["gatesyn"] + top + params + libs + ["--same-polarity", "--threads", str(threads),
                                              "--stages", "in/stages", "-o", "in/net.v"] + mutant_files,
         "synth.log"),
    ]
    for command, log in steps:
        if run(command, os.path.join(work, log), work) != 0:
            return "error", f"{log} failed", time.time() - begin

    # equivalence: the netlist against the mutant, then against the original
    codes = {}
    for golden in ("mut", "ref"):
        path = job(proof, golden, work, threads, budget or proof.get("budget", 1800))
        codes[golden] = run(["eqcheck", "--config", path], os.path.join(work, f"run_{golden}.log"), work)
    seconds = time.time() - begin
    detail = f"netlist against mutant: exit {codes['mut']}, against original: exit {codes['ref']}"
    if codes["mut"] != 0:
        return "error", detail, seconds
    if proof["expect"] == "equivalent" and codes["ref"] == 0:
        return "pass", detail, seconds
    if proof["expect"] == "different" and codes["ref"] == 1:
        return "pass", detail, seconds
    return "fail", detail, seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "mutant_proofs"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=None, help="seconds for each check")
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()

    failed = 0
    results = []
    for proof in PROOFS:
        if args.names and proof["name"] not in args.names:
            continue
        try:
            verdict, detail, seconds = prove(proof, args.out, args.threads, args.budget)
        except RuntimeError as error:
            verdict, detail, seconds = "error", str(error), 0.0
        failed += verdict != "pass"
        results.append(dict(name=proof["name"], expect=proof["expect"], verdict=verdict, detail=detail,
                            seconds=round(seconds, 1)))
        print(f"{verdict.upper():5}  {proof['name']:22}  expect {proof['expect']:10}  {seconds:6.1f} s  {detail}",
              flush=True)
    with open(os.path.join(args.out, "proofs.json"), "w") as out:
        json.dump(results, out, indent=1)
    if not results:
        print("no proof selected")
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
