#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path


def arguments():
    parser = argparse.ArgumentParser(description="Prove the flow's last netlist equal to the RTL in functional mode, "
                                                 "or to an earlier netlist register by register.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    golden = parser.add_mutually_exclusive_group(required=True)
    golden.add_argument("--rtl", nargs="+")
    golden.add_argument("--golden-netlist", help="a netlist of the same registers, proved equal to the RTL beforehand")
    parser.add_argument("--hints", help="the synthesis stages folder, for a comparison with the RTL")
    parser.add_argument("--scan-outputs", default="scan_out")
    parser.add_argument("--wall", type=int, default=1800, help="seconds before the checker gives up")
    return parser.parse_args()


def without_outputs(text, port):
    # Scan outputs are compared in no mode here: the port goes, and its nets
    # stay as wires.
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    ports = [name.strip() for name in header.group(1).split(",")]
    kept = ", ".join(name for name in ports if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{port}\s*;", rf"\1wire\2 {port};", text, flags=re.M)
    if count != 1:
        sys.exit(f"equiv: the netlist declares {port} {count} times")
    return text


def run_job(work, job):
    (work / "job.yaml").write_text(job)
    print(job, flush=True)
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    verdict = {0: "equivalent", 1: "NOT equivalent", 2: "no answer"}.get(result.returncode, "could not run")
    print(f"equiv: {verdict} (exit {result.returncode})")
    sys.exit(result.returncode)


def main():
    args = arguments()
    # The checker refuses paths through symbolic links and inputs in its own
    # folder, so it runs in the real folder with its inputs one level below.
    work = Path(os.path.realpath(args.work))
    shutil.rmtree(work, ignore_errors=True)
    for folder in ("ref", "net"):
        (work / folder).mkdir(parents=True)

    cell_lib = os.environ["CELL_LIB_SLOW"]
    macro_libs = os.environ["MACRO_LIBS_SLOW"].split()
    libs = [os.path.realpath(lib) for lib in [cell_lib] + macro_libs]
    lib_list = ", ".join(f"'{lib}'" for lib in libs)
    threads = os.environ.get("THREADS", "8")

    netlist = Path(args.netlist).read_text()
    (work / "net" / "net.v").write_text(without_outputs(netlist, args.scan_outputs))

    # NETLIST AGAINST NETLIST
    # After an ECO the registers keep their names, so each one is compared
    # with its own counterpart in the netlist that the RTL comparison passed.
    if args.golden_netlist:
        golden = Path(args.golden_netlist).read_text()
        (work / "ref" / "golden.v").write_text(without_outputs(golden, args.scan_outputs))
        run_job(work, f"""input_paths:
  - ['ref/golden.v']
  - ['net/net.v']
verilog_design1_top: '{args.top}'
verilog_design2_top: '{args.top}'
liberty_files: [{lib_list}]
registers: paired
clock: ['clk', 'clk_reg']
control_rule: off
constants: {{scan_en: 0}}
threads: {threads}
budget_wall_s: {args.wall}
report_json: report.json
log_file: eqcheck.log
""")

    # NETLIST AGAINST RTL
    if not args.hints:
        sys.exit("equiv: a comparison with the RTL needs --hints")
    shutil.copytree(os.path.realpath(args.hints), work / "stages")
    lib_words = [word for lib in libs for word in ("--lib", lib)]
    reference = ["gatesyn", "ref", "--top", args.top, *lib_words, "--remove-port", args.scan_outputs,
                 "-o", str(work / "ref" / "ref.v"), "--findings", str(work / "ref" / "findings.txt"),
                 *[os.path.realpath(file) for file in args.rtl]]
    print(" ".join(reference), flush=True)
    if subprocess.run(reference).returncode:
        sys.exit("equiv: the reference could not be written")

    # Where the RTL leaves a value open, the netlist may take any value there.
    findings = (work / "ref" / "findings.txt").read_text().splitlines()
    open_values = sorted({line.split()[0] for line in findings if line.split()[:1] and line.split()[0] in ("x", "undriven", "full_case", "parallel_case")})
    golden_x = "dont_care" if open_values else "free"
    if open_values:
        print(f"equiv: the reference leaves values open ({', '.join(open_values)}), so golden_x is dont_care")

    run_job(work, f"""input_paths:
  - ['ref/ref.v', 'ref/ref.v.boxes']
  - ['net/net.v', 'ref/ref.v.boxes']
verilog_design1_top: '{args.top}'
verilog_design2_top: '{args.top}'
liberty_files: [{lib_list}]
mode: replace
golden_x: {golden_x}
coarse_cells: true
clock: ['clk', 'clk_reg']
control_rule: off
constants: {{scan_en: 0}}
hints: ['stages']
threads: {threads}
budget_wall_s: {args.wall}
report_json: report.json
log_file: eqcheck.log
""")


if __name__ == "__main__":
    main()
