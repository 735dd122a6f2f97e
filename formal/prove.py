#!/usr/bin/env python3
import argparse
import json
import os
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FORMAL = ROOT / "formal"
SRAM_LIBS = [
    "RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib",
    "RM_IHPSG13_1P_256x16_c2_bm_bist_typ_1p20V_25C.lib",
]

# PROOFS
# "block" proofs read the whole RTL with the SRAMs as free outputs; the
# others read the listed modules, with a mutant made from the RTL by a patch
# or, for a single register, modelled in the harness.
PROOFS = {
    "block_facts": {
        "top": "block_facts",
        "harness": "block_facts.sv",
        "rtl": "block",
        "engine": "abc pdr",
    },
    "regen_history_prep": {
        "top": "regen_history_prep_shadow",
        "harness": "regen_history_prep.sv",
        "rtl": ["regen_history.sv", "user_timing.sv", "clock_gate.sv"],
        "mutant": ("regen_history.sv", "regen_history_prep.patch", "regen_history_mutant.sv"),
        "engine": "smtbmc yices",
        "depth": 16,
    },
    "regen_multiplier_valid": {
        "top": "regen_multiplier_valid_shadow",
        "harness": "regen_multiplier_valid.sv",
        "rtl": ["regen_multiplier.sv", "regen_sums.sv"],
        "mutant": ("regen_multiplier.sv", "regen_multiplier_valid.patch", "regen_multiplier_mutant.sv"),
        "engine": "smtbmc yices",
        "depth": 4,
    },
    "desp_slot_end_reset": {
        "top": "desp_slot_end_reset_shadow",
        "harness": "desp_slot_end_reset.sv",
        "rtl": ["desp_slot.sv"],
        "mutant": ("desp_slot.sv", "desp_slot_end_reset.patch", "desp_slot_mutant.sv"),
        "engine": "abc pdr",
    },
    "desp_user_info_end": {
        "top": "desp_user_info_end_shadow",
        "harness": "desp_user_info_end.sv",
        "rtl": ["sequencer.sv", "regport_user.sv", "desp_user_info.sv", "user_timing.sv", "comb_queue.sv"],
        "engine": "smtbmc yices",
        "depth": 26,
    },
}


def block_files():
    design = json.loads((ROOT / "design.json").read_text())
    return [Path(name).name for name in design["files"]]


def apply_patch(source, patch, target):
    result = subprocess.run(["patch", "--quiet", "--force", "-o", str(target), str(source), str(patch)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"patch {patch.name} does not apply: {result.stdout}{result.stderr}")


def write_sby(proof, work, sources, depth=None):
    pdk = os.environ.get("PDK_ROOT")
    lines = ["[options]", "mode prove", "multiclock on"]
    if depth or "depth" in proof:
        lines.append(f"depth {depth or proof['depth']}")
    lines += ["", "[engines]", proof["engine"], "", "[script]", "read_rtlil src/step_clock.il"]
    if proof["rtl"] == "block":
        if not pdk:
            raise RuntimeError("PDK_ROOT is not set")
        for lib in SRAM_LIBS:
            path = Path(pdk) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib" / lib
            if not path.is_file():
                raise RuntimeError(f"missing SRAM library {path}")
            lines.append(f"read_liberty -lib {path}")
    lines.append("read_slang " + " ".join(f"src/{name}" for name in sources) + f" --top {proof['top']}")

    # The SRAMs' outputs become free, out-of-range selects take any value,
    # and only the harness's own assertions are proved.
    lines += [
        f"hierarchy -top {proof['top']}",
        "cutpoint -blackbox",
        f"prep -top {proof['top']}",
        "check -assert",
        "flatten",
        "techmap t:$shiftx t:$shift",
        "setundef -anyseq",
        f"chformal -remove t:$check a:src=*{proof['harness']}* %d",
        "",
        "[files]",
        "src",
        "",
    ]
    (work / "proof.sby").write_text("\n".join(lines))


def run(name, build, mutant_patch=None, rtl_patch=None, timeout=1800, depth=None):
    proof = PROOFS[name]
    work = build / name
    if work.exists():
        shutil.rmtree(work)
    src = work / "src"
    src.mkdir(parents=True)

    # SOURCES
    names = block_files() if proof["rtl"] == "block" else list(proof["rtl"])
    for file_name in names:
        shutil.copy(ROOT / "rtl" / file_name, src / file_name)
    if rtl_patch:
        target = Path(rtl_patch).read_text().splitlines()[0].split()[1]
        apply_patch(ROOT / target, rtl_patch, src / Path(target).name)
    if "mutant" in proof:
        original, patch, mutant = proof["mutant"]
        apply_patch(ROOT / "rtl" / original, Path(mutant_patch) if mutant_patch else FORMAL / patch, src / mutant)
        names.append(mutant)
    for file_name in ("step_clock.il", "cells.sv", proof["harness"]):
        shutil.copy(FORMAL / file_name, src / file_name)
    names += ["cells.sv", proof["harness"]]
    write_sby(proof, work, names, depth)

    # PROOF
    log = work / "sby.log"
    try:
        with open(log, "w") as out:
            result = subprocess.run(["sby", "-f", "proof.sby"], cwd=work, stdout=out,
                                    stderr=subprocess.STDOUT, timeout=timeout)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = None
    text = log.read_text()
    done = [line for line in text.splitlines() if " DONE (" in line]
    passed = code == 0 and len(done) == 1 and "DONE (PASS, rc=0)" in done[0]
    verdict = "PASS" if passed else ("TIMEOUT" if code is None else "FAIL")
    failed = [line.split("summary: ", 1)[1] for line in text.splitlines() if "failed assertion" in line]
    report = [f"{name}: {verdict}" + (f" (solver {done[0].split('DONE ', 1)[1]})" if done else "")]
    report += [f"  {line}" for line in failed]
    return passed, report


def run_reported(name, build, args):
    try:
        return run(name, build, args.mutant_patch, args.rtl_patch, args.timeout, args.depth)
    except RuntimeError as error:
        return False, [f"{name}: FAIL ({error})"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", help="proofs to run, all when none is given")
    parser.add_argument("--build", default=str(ROOT / "build" / "formal"))
    parser.add_argument("--mutant-patch", help="patch that makes the mutant instead of the proof's own")
    parser.add_argument("--rtl-patch", help="patch applied to one RTL file before the proof")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--depth", type=int, help="induction depth instead of the proof's own")
    parser.add_argument("--jobs", type=int, default=5, help="proofs run at once")
    args = parser.parse_args()

    names = args.names or list(PROOFS)
    unknown = [name for name in names if name not in PROOFS]
    if unknown:
        sys.exit(f"unknown proof: {' '.join(unknown)}")
    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)

    # Each proof is one single-threaded solver, so they run side by side.
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = list(pool.map(lambda name: run_reported(name, build, args), names))
    results = []
    for passed, report in outcomes:
        print("\n".join(report))
        results.append(passed)
    print(f"{sum(results)} of {len(results)} proofs passed")
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
