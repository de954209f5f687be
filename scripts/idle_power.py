#!/usr/bin/env python3
import argparse
import gzip
import glob
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time

LEVELS = ["rsq_top", "rsq_bank", "rsq_seq"]
MACROS = ["fakeregfile_128x64", "fakeram7_64x28"]
THREADS = 4


def fail(message):
    print(f"idle_power: FAIL {message}")
    sys.exit(1)


def say(message):
    print(f"idle_power: {message}", flush=True)


def run_logged(command, log_path, timeout):
    with open(log_path, "w") as log:
        try:
            return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            fail(f"{' '.join(command[:2])} ran past {timeout} s ({log_path})")


def level_pairs(entries, option):
    pairs = {}
    for entry in entries:
        level, _, path = entry.partition("=")
        if level not in LEVELS or not path:
            fail(f"{option} {entry}: expected LEVEL=PATH with LEVEL one of {' '.join(LEVELS)}")
        pairs[level] = path
    return pairs


# LIBERTY
# The cell models for simulation are written from the same Liberty files that the power run
# reads, so the function of every cell is the one that its power tables describe.
def liberty_files(lib_dir, corner):
    files = []
    for vt in ["LVT", "RVT", "SLVT"]:
        for path in sorted(glob.glob(f"{lib_dir}/asap7sc7p5t_*_{vt}_{corner}_nldm_2*.lib*")):
            if "_250407." not in path:
                files.append(path)
    return files


TOKEN = re.compile(r'''
    (?P<open>(?P<group>[A-Za-z_]\w*)\s*\((?P<args>[^)]*)\)\s*\{)
  | (?P<close>\})
  | (?P<complex>[A-Za-z_]\w*\s*\((?:[^()"]|"[^"]*")*\)\s*;)
  | (?P<attr>(?P<name>[A-Za-z_]\w*)\s*:\s*(?P<value>"(?:[^"\\]|\\.)*"|[^;\n]*?)\s*;)
''', re.S | re.X)


def parse_cell(text):
    # Nested groups, each with its own simple attributes; tables are skipped.
    cell = {"attrs": {}, "groups": []}
    stack = [cell]
    for match in TOKEN.finditer(text):
        if match.group("open"):
            group = {"kind": match.group("group"), "args": match.group("args").strip().strip('"'),
                     "attrs": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif match.group("close"):
            stack.pop()
            if not stack:
                break
        elif match.group("attr"):
            value = match.group("value").strip()
            if value.startswith('"'):
                value = value[1:-1].replace("\\\n", " ")
            stack[-1]["attrs"][match.group("name")] = value
    return cell["groups"][0] if cell["groups"] else None


def find_cells(files, wanted):
    found = {}
    start = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", re.M)
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for match in start.finditer(text):
            name = match.group(1)
            if name not in wanted or name in found:
                continue
            depth = 0
            for brace in re.finditer(r"[{}]", text[match.start():]):
                depth += 1 if brace.group() == "{" else -1
                if depth == 0:
                    found[name] = parse_cell(text[match.start():match.start() + brace.end()])
                    break
    return found


def verilog_expression(function, cell_name):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]|\S", function)
    out = []
    previous_operand = False
    for token in tokens:
        starts_operand = re.match(r"[A-Za-z_01(!]", token) is not None
        if previous_operand and starts_operand:
            out.append("&")
        if token == "!":
            out.append("~")
        elif token == "*" or token == "&":
            out.append("&")
        elif token == "+" or token == "|":
            out.append("|")
        elif token in ("^", "(", ")"):
            out.append(token)
        elif token in ("0", "1"):
            out.append(f"1'b{token}")
        elif re.match(r"[A-Za-z_]\w*$", token):
            out.append(token)
        else:
            raise ValueError(f"{cell_name}: cannot read function {function!r}")
        previous_operand = re.match(r"[A-Za-z_01)]", token) is not None
    return " ".join(out)


def cell_model(name, cell):
    pins = [group for group in cell["groups"] if group["kind"] == "pin"]
    inputs = [pin["args"] for pin in pins if pin["attrs"].get("direction") == "input"]
    outputs = [pin for pin in pins if pin["attrs"].get("direction") == "output"]
    body = [f"    input {pin};" for pin in inputs] + [f"    output {pin['args']};" for pin in outputs]

    for group in cell["groups"]:
        attrs = group["attrs"]
        if group["kind"] == "ff":
            state, inverse = [part.strip() for part in group["args"].split(",")]
            if "clear" in attrs or "preset" in attrs:
                raise ValueError(f"{name}: flop with clear or preset")
            clock = attrs["clocked_on"].strip()
            edge = f"negedge {clock[1:].strip()}" if clock.startswith("!") else f"posedge {clock}"
            if not re.match(r"(posedge|negedge) [A-Za-z_]\w*$", edge):
                raise ValueError(f"{name}: clock expression {clock!r}")
            body += [f"    reg {state};", f"    wire {inverse} = ~{state};",
                     f"    always @({edge}) {state} <= {verilog_expression(attrs['next_state'], name)};"]
        elif group["kind"] == "latch":
            state, inverse = [part.strip() for part in group["args"].split(",")]
            body += [f"    reg {state};", f"    wire {inverse} = ~{state};",
                     f"    always @* if ({verilog_expression(attrs['enable'], name)}) "
                     f"{state} = {verilog_expression(attrs['data_in'], name)};"]
        elif group["kind"] == "statetable":
            # The kit's clock gates hold their enable in a latch that is open while CLK is low.
            if cell["attrs"].get("clock_gating_integrated_cell") != "latch_posedge_precontrol":
                raise ValueError(f"{name}: state table of an unknown kind")
            role = {}
            for pin in pins:
                for key in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin"):
                    if pin["attrs"].get(key) == "true":
                        role[key] = pin["args"]
            state = group["args"].split(",")[-1].strip().strip('"')
            test = role.get("clock_gate_test_pin", "1'b0")
            body += [f"    reg {state};",
                     f"    always @* if (!{role['clock_gate_clock_pin']}) "
                     f"{state} = {role['clock_gate_enable_pin']} | {test};"]
        elif group["kind"] in ("bus", "bundle", "memory"):
            raise ValueError(f"{name}: {group['kind']} group")

    for pin in outputs:
        function = pin["attrs"].get("function") or pin["attrs"].get("state_function")
        if function is None:
            raise ValueError(f"{name}: output {pin['args']} has no function")
        body.append(f"    assign {pin['args']} = {verilog_expression(function, name)};")
    ports = ", ".join(inputs + [pin["args"] for pin in outputs])
    return f"module {name} ({ports});\n" + "\n".join(body) + "\nendmodule\n"


# NETLISTS
def netlist_cells(paths):
    defined = set()
    used = set()
    module = re.compile(r"^\s*module\s+(\\\S+|\w+)", re.M)
    instance = re.compile(r"^\s*(\\\S+|[A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\(", re.M)
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "always", "initial"}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        defined.update(module.findall(text))
        used.update(name for name, _ in instance.findall(text) if name not in keywords)
    return used - defined, defined


def main():
    parser = argparse.ArgumentParser(prog="scripts/idle_power.py")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=FILE")
    parser.add_argument("--spef", action="append", default=[], metavar="LEVEL=FILE")
    parser.add_argument("--idle-run", default="idle")
    parser.add_argument("--load-run", default="workload")
    parser.add_argument("--limit", type=float, default=0.15)
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--sdc", default="constraints/rsq_top_func.sdc")
    parser.add_argument("--coverage", type=float, default=95.0)
    parser.add_argument("--out", default=os.path.join(os.environ.get("BUILD", "build"), "idle_power"))
    args = parser.parse_args()

    netlists = level_pairs(args.netlist, "--netlist")
    spefs = level_pairs(args.spef, "--spef")
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lib_dir = f"{flow_home}/platforms/asap7/lib/NLDM"
    out = args.out
    started = time.time()

    # INPUTS
    for level in LEVELS:
        if level not in netlists:
            fail(f"no netlist given for {level}")
        if not os.path.isfile(netlists[level]):
            fail(f"netlist {netlists[level]} of {level} not found")
        if level in spefs and not os.path.isfile(spefs[level]):
            fail(f"parasitics {spefs[level]} of {level} not found")
    for tool in ["verilator", "sta"]:
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    try:
        with open("designs/rsq_top.json") as handle:
            bench = json.load(handle)["bench"]
        bench_files = list(bench["files"])
        include_dirs = list(bench["inc"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"designs/rsq_top.json gives no bench files: {error}")
    for path in bench_files + [f"tb/models/{macro}.v" for macro in MACROS] + ["scripts/idle_power.tcl", args.sdc]:
        if not os.path.isfile(path):
            fail(f"{path} not found")
    os.makedirs(out, exist_ok=True)
    for level in LEVELS:
        parasitics = spefs.get(level, "none, pin loads only")
        say(f"{level}: netlist {netlists[level]}, parasitics {parasitics}")

    # CELL MODELS
    paths = [netlists[level] for level in LEVELS]
    used, defined = netlist_cells(paths)
    missing_levels = [level for level in LEVELS if level not in defined]
    if missing_levels:
        fail(f"the netlists define no module {' '.join(missing_levels)}")
    kit_cells = sorted(cell for cell in used if cell not in MACROS)
    libraries = liberty_files(lib_dir, args.corner)
    if not libraries:
        fail(f"no {args.corner} Liberty in {lib_dir}")
    cells = find_cells(libraries, set(kit_cells))
    unknown = [cell for cell in kit_cells if cell not in cells or cells[cell] is None]
    if unknown:
        fail(f"cells with no Liberty model: {' '.join(unknown)}")
    models = [f"// Written by scripts/idle_power.py from {lib_dir}, {args.corner} views\n"]
    try:
        models += [cell_model(cell, cells[cell]) for cell in kit_cells]
    except (KeyError, ValueError) as error:
        fail(f"cell model: {error}")
    with open(f"{out}/cells.v", "w") as handle:
        handle.write("\n".join(models))
    say(f"{len(kit_cells)} cell types modelled from Liberty")

    # The window opens the trace and ends the run, so the activity holds the window alone.
    with open(f"{out}/power_window.v", "w") as handle:
        handle.write("""module power_window;
    real   start_ns;
    real   end_ns;
    string file;

    initial begin
        if ($value$plusargs("window_start_ns=%f", start_ns) && $value$plusargs("window_end_ns=%f", end_ns)
            && $value$plusargs("activity=%s", file)) begin
            #(start_ns);
            $dumpfile(file);
            $dumpvars;
            #(end_ns - start_ns);
            $display("power window %0.1f to %0.1f ns closed", start_ns, $realtime);
            $finish;
        end
    end
endmodule
""")

    # SIMULATION BUILD
    sources = paths + [f"{out}/cells.v"] + [f"tb/models/{macro}.v" for macro in MACROS] \
        + bench_files + [f"{out}/power_window.v"]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-MULTITOP", "--trace-vcd", "--trace-underscore"] \
        + [f"-I{folder}" for folder in include_dirs] \
        + ["-j", str(THREADS), "-Mdir", f"{out}/obj", "-o", "power_tb"] + sources

    # A bench built from the same command and the same file contents is reused.
    included = sorted(path for folder in include_dirs for path in glob.glob(f"{folder}/*.svh"))
    digest = hashlib.sha1(" ".join(command).encode())
    for path in sources + included:
        with open(path, "rb") as handle:
            digest.update(handle.read())
    key = digest.hexdigest()
    binary = f"{out}/obj/power_tb"
    stamp = f"{out}/obj/power_tb.key"
    if os.path.isfile(binary) and os.path.isfile(stamp) and open(stamp).read() == key:
        say(f"gate-level bench {key[:12]} reused")
    else:
        say(f"building the gate-level bench {key[:12]}")
        if os.path.exists(stamp):
            os.remove(stamp)
        status = run_logged(command, f"{out}/build.log", 3600)
        if status != 0 or not os.path.isfile(binary):
            fail(f"verilator stopped with status {status} ({out}/build.log)")
        with open(stamp, "w") as handle:
            handle.write(key)

    # BENCH RUNS
    windows = {}
    for role, test in [("idle", args.idle_run), ("load", args.load_run)]:
        log_path = f"{out}/{test}.log"
        status = run_logged([binary, f"+test={test}"], log_path, 1800)
        with open(log_path) as log:
            lines = log.read().splitlines()
        verdict = [line for line in lines if line.strip() and not line.startswith(("- ", "FIGURE "))]
        if status != 0 or not verdict or verdict[-1] != "BENCH PASS" \
                or any("BENCH FAIL" in line or "%Error" in line for line in lines):
            fail(f"gate-level run {test} did not pass ({log_path})")
        figures = dict(re.findall(r"^FIGURE (\S+) (\S+)$", "\n".join(lines), re.M))
        try:
            start = float(figures[f"{test}_start_ns"])
            end = float(figures[f"{test}_end_ns"])
        except (KeyError, ValueError):
            fail(f"run {test} prints no FIGURE {test}_start_ns and {test}_end_ns ({log_path})")
        if end <= start:
            fail(f"run {test}: window {start} to {end} ns is empty")
        say(f"run {test}: BENCH PASS, window {start:.1f} to {end:.1f} ns")

        vcd = f"{out}/{test}.vcd"
        raw = f"{out}/{test}.raw.vcd"
        for path in (vcd, raw):
            if os.path.exists(path):
                os.remove(path)
        trace_log = f"{out}/{test}.trace.log"
        status = run_logged([binary, f"+test={test}", f"+window_start_ns={start}", f"+window_end_ns={end}",
                             f"+activity={raw}"], trace_log, 1800)
        with open(trace_log) as log:
            closed = re.search(r"^power window .* closed$", log.read(), re.M)
        if status != 0 or closed is None or not os.path.isfile(raw) or os.path.getsize(raw) == 0:
            fail(f"trace run {test} did not reach the end of its window ({trace_log})")

        # The bench's real variables go, since sta's reader takes the word after a real value
        # for a value change of its own.
        dropped = 0
        with open(raw) as source, open(vcd, "w") as target:
            for line in source:
                if line.startswith("r"):
                    dropped += 1
                else:
                    target.write(line)
        os.remove(raw)
        say(f"run {test}: {os.path.getsize(vcd) / 1e6:.0f} MB of activity, {dropped} real value changes dropped")
        windows[role] = (test, start, end, vcd)

    # POWER
    results = {}
    sessions = {}
    for role, (test, start, end, vcd) in windows.items():
        environment = dict(os.environ, POWER_NETLISTS=" ".join(paths), POWER_VCD=vcd, POWER_SCOPE="rsq_tb/dut",
                           POWER_CORNER=args.corner, POWER_SDC=args.sdc, POWER_COVERAGE=str(args.coverage),
                           POWER_SPEF=" ".join(f"{level}={path}" for level, path in spefs.items()))
        log = open(f"{out}/{test}.sta.log", "w")
        command = ["sta", "-no_splash", "-threads", str(THREADS // 2), "-exit", "scripts/idle_power.tcl"]
        sessions[role] = (subprocess.Popen(command, env=environment, stdout=log, stderr=subprocess.STDOUT), log)
    for role, (process, log) in sessions.items():
        test = windows[role][0]
        try:
            status = process.wait(timeout=3600)
        except subprocess.TimeoutExpired:
            process.kill()
            fail(f"power run {test} timed out")
        log.close()
        with open(log.name) as handle:
            text = handle.read()
        for line in re.findall(r"^power: (?:annotation|note).*$", text, re.M):
            say(f"{test}: {line[7:]}")
        if status != 0 or re.search(r"^power: FAIL", text, re.M) or not re.search(r"^power: done$", text, re.M):
            reason = re.findall(r"^power: FAIL (.*)$", text, re.M)
            fail(f"power run {test}: {reason[0] if reason else f'sta stopped with status {status}'} ({log.name})")
        results[role] = {key: float(value) for key, value in re.findall(r"^power: figure (\S+) (\S+)$", text, re.M)}

    # REPORT
    keys = ["rsq_top", "rsq_bank", "rsq_seq", "all"]
    for role in results:
        for key in keys:
            if f"{key}_mw" not in results[role]:
                fail(f"power run {windows[role][0]} gave no figure {key}_mw")
    idle = results["idle"]
    load = results["load"]
    idle_test = windows["idle"][0]
    load_test = windows["load"][0]
    print(f"{'level':<14}{idle_test + ' mW':>12}{load_test + ' mW':>14}{'ratio':>9}")
    for key in keys:
        label = {"rsq_bank": "rsq_bank x4", "all": "whole block"}.get(key, key)
        ratio = idle[f"{key}_mw"] / load[f"{key}_mw"] if load[f"{key}_mw"] > 0 else float("inf")
        print(f"{label:<14}{idle[f'{key}_mw']:>12.4f}{load[f'{key}_mw']:>14.4f}{100 * ratio:>8.1f}%")
    for role in ("idle", "load"):
        test, start, end, _ = windows[role]
        groups = ", ".join(f"{group} {results[role][group + '_mw']:.4f}"
                           for group in ("sequential", "combinational", "clock"))
        say(f"{test} window {start:.1f} to {end:.1f} ns: {groups} mW; "
            f"macros {results[role]['macro_mw']:.4f} mW, not counted")
    say(f"run time {time.time() - started:.0f} s")

    # VERDICT
    if load["all_mw"] <= 0:
        fail(f"standard-cell power of the {load_test} run is {load['all_mw']} mW")
    ratio = idle["all_mw"] / load["all_mw"]
    line = (f"idle ({idle_test} run) {idle['all_mw']:.4f} mW is {100 * ratio:.1f}% of full load "
            f"({load_test} run) {load['all_mw']:.4f} mW, limit {100 * args.limit:.0f}%")
    if ratio > args.limit:
        fail(line)
    say(f"PASS {line}")


if __name__ == "__main__":
    main()
