#!/usr/bin/env python3
"""Prove a netlist of the flow equal to the RTL with eqcheck."""

import argparse
import fnmatch
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

# findings of gatesyn ref that need golden_x: dont_care
DONT_CARE_KINDS = {"x", "undriven", "full_case", "parallel_case"}


def fail(message):
    print(f"equiv: FAIL: {message}")
    sys.exit(1)


def run(command, log, cwd=None, timeout=None):
    print("$ " + " ".join(str(word) for word in command))
    with open(log, "w") as stream:
        try:
            return subprocess.run(command, cwd=cwd, stdout=stream, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran out of time (log in {log})")


def link_or_copy(source, target):
    # hard links, not symbolic ones, which eqcheck refuses
    try:
        os.link(source, target)
    except OSError:
        shutil.copy2(source, target)


def quote(text):
    return "'" + str(text).replace("'", "''") + "'"


def module_ports(text, top):
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\(([^)]*)\)\s*;", text)
    if not match:
        fail(f"no module {top} in the netlist")
    return match, [name.strip() for name in match.group(1).split(",") if name.strip()]


def strip_outputs(text, top, patterns):
    """Turn the top's outputs that match patterns into wires, so that the netlist keeps their drivers."""
    header, ports = module_ports(text, top)
    body = text[header.end():]
    removed = []
    for port in ports:
        if not any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            continue
        body, count = re.subn(r"\boutput\s+((?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                              lambda match: f"wire {match.group(1)}{port};", body, count=1)
        if count:
            removed.append(port)
    kept = [port for port in ports if port not in removed]
    header_text = f"module {top}({', '.join(kept)});"
    return text[:header.start()] + header_text + body, removed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", default="build/eq")
    parser.add_argument("--hints", action="append",
                        help="folders of synthesis stages that guide the proof (default build/synth/stages)")
    parser.add_argument("--lib-dir", default="build/lib")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--config", default="signoff/pjd.toml")
    parser.add_argument("--source", action="append", help="reference sources in place of design.json's")
    parser.add_argument("--budget", type=int, default=3600, help="wall-clock seconds")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--golden-netlist",
                        help="an earlier netlist of the flow in place of the RTL; registers are then paired one to one")
    parser.add_argument("--mem", type=int, default=12, help="memory limit of the proof in GB")
    parser.add_argument("--resynthesized", action="store_true",
                        help="the golden netlist comes from another synthesis: registers are matched freely "
                             "(mode replace) and clock gates are compared as the enables they stand for")
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    top = design["top"]
    clocks = [clock["port"] for clock in design["clocks"]]
    sources = [Path(source).resolve() for source in (args.source or design["files"])]
    includes = [Path(folder).resolve() for folder in design.get("inc") or []]
    netlist = Path(args.netlist)
    if not netlist.is_file():
        fail(f"no netlist {netlist}")
    for source in sources:
        if not source.is_file():
            fail(f"no source {source}")

    # scan ports and held inputs, as the sign-off configuration lists them
    config = tomllib.loads(Path(args.config).read_text())
    constants = {}
    inserted_ports = []
    for entry in config.get("inserted", []):
        constants.update(entry.get("hold", {}))
        inserted_ports += entry.get("ports", [])

    # libraries
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    libs = [Path(args.lib_dir).resolve() / "sg13g2_stdcell_slow_1p08V_125C.lib"]
    libs += [kit / "sg13g2_sram" / "lib" / f"{macro}_slow_1p08V_125C.lib" for macro in design.get("macros") or []]
    for lib in libs:
        if not lib.is_file():
            fail(f"no library {lib}")

    # eqcheck refuses symbolic links on its paths and inputs in its working folder, so it runs
    # in the real folder and reads everything from in/ below it
    work = Path(args.work).resolve()
    inputs = work / "in"
    if inputs.exists():
        shutil.rmtree(inputs)
    inputs.mkdir(parents=True)
    for old in ("report.json", "eqcheck.log", "job.yaml"):
        (work / old).unlink(missing_ok=True)

    # netlist without the scan outputs
    text, removed = strip_outputs(netlist.read_text(), top, inserted_ports)
    (inputs / "net.v").write_text(text)
    print(f"netlist {netlist}, outputs left out: {' '.join(removed) or 'none'}")

    if args.golden_netlist:
        golden = Path(args.golden_netlist)
        if not golden.is_file():
            fail(f"no golden netlist {golden}")
        golden_text, golden_removed = strip_outputs(golden.read_text(), top, inserted_ports)
        if sorted(golden_removed) != sorted(removed):
            fail(f"the golden netlist leaves out {golden_removed}, the netlist {removed}")
        (inputs / "ref.v").write_text(golden_text)
        print(f"golden netlist {golden}: registers " +
              ("matched freely" if args.resynthesized else "paired one to one"))
        resets = {}
        if args.resynthesized:
            for reset in [design.get("reset")] + list(design.get("more_resets") or []):
                if reset:
                    resets[reset["port"]] = 0 if reset["active"] == "low" else 1
        prove(args, work, top, clocks, libs, constants, golden_x="free", hints=[], paired=True, resets=resets)
        return

    # reference
    command = ["gatesyn", "ref", "--top", top, "-o", inputs / "ref.v", "--findings", inputs / "ref.findings"]
    for lib in libs:
        command += ["--lib", lib]
    for port in removed:
        command += ["--remove-port", port]
    for folder in includes:
        command += ["-I", folder]
    command += sources
    if run(command, work / "ref.log") != 0 or not (inputs / "ref.v").is_file():
        print((work / "ref.log").read_text())
        fail("gatesyn ref wrote no reference")
    findings = [line.split(None, 1) for line in (inputs / "ref.findings").read_text().splitlines() if line.strip()]
    kinds = {finding[0] for finding in findings}
    if "stop" in kinds:
        fail("gatesyn ref stopped: " + "; ".join(" ".join(f) for f in findings if f[0] == "stop"))
    noted = sorted(kinds & (DONT_CARE_KINDS | {"z", "latch", "init", "async"}))
    for kind in noted:
        places = [finding[1] for finding in findings if finding[0] == kind and len(finding) > 1]
        print(f"reference finding {kind}: {', '.join(places[:6])}")
    golden_x = "dont_care" if kinds & DONT_CARE_KINDS else "free"

    hints = []
    for number, folder in enumerate(args.hints or ["build/synth/stages"]):
        if Path(folder).is_dir():
            shutil.copytree(folder, inputs / f"hints{number}", copy_function=link_or_copy)
            hints.append(f"in/hints{number}")
        else:
            print(f"note: no hints in {folder}")
    prove(args, work, top, clocks, libs, constants, golden_x, hints, paired=False)


def prove(args, work, top, clocks, libs, constants, golden_x, hints, paired, resets=None):
    """Write the job file and run the proof; exit 0 only on a pass."""
    boxes = work / "in" / "ref.v.boxes"
    golden = ["in/ref.v", "in/ref.v.boxes"] if boxes.is_file() else ["in/ref.v"]
    candidate = ["in/net.v", "in/ref.v.boxes"] if boxes.is_file() else ["in/net.v"]
    lines = [
        "input_paths:",
        f"  - [{', '.join(quote(path) for path in golden)}]",
        f"  - [{', '.join(quote(path) for path in candidate)}]",
        f"verilog_design1_top: {quote(top)}",
        f"verilog_design2_top: {quote(top)}",
        f"liberty_files: [{', '.join(quote(lib) for lib in libs)}]",
        # two netlists of the flow keep every register: compared one to one, from the first frame; another
        # synthesis may keep a register that this one found unobservable, so its registers are matched freely
        "registers: paired" if paired and not args.resynthesized else "mode: replace",
        f"golden_x: {golden_x}",
        # the reference of gatesyn ref holds word cells; a netlist of the flow holds library cells only
        "coarse_cells: false" if paired else "coarse_cells: true",
        f"clock: [{', '.join(quote(clock) for clock in clocks)}]",
        # inferred gates are proved as the enables they replace; two netlists of the flow hold the same gates
        "clock_gates: as_cells" if paired and not args.resynthesized else "clock_gates: as_enables",
    ]
    # the layout copies a clock gate for the SRAMs' early clock branch
    if paired:
        lines.append("cloned_gates: allow")
    # with more than one clock the pulse rule cannot hold, so glitches and crossings go unchecked here
    if len(clocks) > 1:
        lines.append("control_rule: off")
    # with registers matched freely, both designs start from their resets, so that neither is asked to
    # follow the other from a state that no reset reaches; the synchronizers take three cycles
    if resets:
        lines.append("reset: {" + ", ".join(f"{name}: {value}" for name, value in resets.items()) + "}")
        lines.append("reset_cycles: 4")
    if constants:
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}")
    if hints:
        lines.append(f"hints: [{', '.join(quote(hint) for hint in hints)}]")
    lines += [
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        f"budget_rss_gb: {args.mem}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    (work / "job.yaml").write_text("\n".join(lines) + "\n")

    # proof
    status = run(["eqcheck", "--config", "job.yaml"], work / "run.log", cwd=work, timeout=args.budget + 600)
    log_lines = (work / "run.log").read_text(errors="replace").splitlines()
    verdict = [line for line in log_lines if "Verdict:" in line]
    print(verdict[-1].split("[eqcheck] ", 1)[-1] if verdict else f"no verdict (log in {work / 'run.log'})")
    if status != 0:
        for line in log_lines:
            if "diagnosis:" in line:
                print(line.split("[eqcheck] ", 1)[-1])
        fail(f"eqcheck ended with exit {status} (job and logs in {work})")
    print("equiv: PASS")


if __name__ == "__main__":
    main()
