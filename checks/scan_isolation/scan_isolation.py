#!/usr/bin/env python3
"""Proof that scan_in reaches no register of a level's final netlist while scan_en is 0."""

import argparse
import gzip
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
import traceback
from pathlib import Path

HERE = Path(__file__).resolve().parent
LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
SRAMS = ("fakeram_256x128", "fakeram7_128x64")
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|TAPCELL_WITH_FILLER|DECAPx\w+)_ASAP7_75t_[LR]$")
GATES = ("$_AND_", "$_OR_", "$_NOT_", "$_XOR_")
CUTS = ("isolation_cut_flop", "isolation_cut_latch")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^[ \t]*(\\\S+|[A-Za-z_][\w$]*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)[ \t]*\(", re.M)
DECLARATION = re.compile(r"^[ \t]*(input|output|inout)[ \t]+(?:\[(\d+):(\d+)\][ \t]*)?([A-Za-z_][\w$]*)[ \t]*;", re.M)
CELL_GROUP = re.compile(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", re.M)
CUT_PIN = re.compile(r"^(?P<instance>.+)\.state(?P<state>\d+)\.(?P<pin>[CDE])$")
CHANNEL = re.compile(r"^u_channel_(\d+)$")
PROVED = "SAT proof finished - no model found: SUCCESS!"
REFUTED = "SAT proof finished - model found: FAIL!"


class IsolationError(Exception):
    pass


# Inputs

def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read()


class Netlist:
    """Ports and instances of the one module in a final netlist."""

    def __init__(self, path, name):
        text = Path(path).read_text()
        start = re.search(r"^\s*module\s+%s\s*\(" % re.escape(name), text, re.M)
        if not start:
            raise IsolationError(f"{path}: no module {name}")
        end = text.find("endmodule", start.end())
        if end < 0:
            raise IsolationError(f"{path}: module {name} has no endmodule")
        body = text[start.end():end]
        self.path = path
        self.name = name
        self.ports = {}
        for direction, high, low, port in DECLARATION.findall(body):
            self.ports[port] = (direction, (int(high), int(low)) if high else None)
        self.instances = {}
        for cell, instance in INSTANCE.findall(body):
            if cell in KEYWORDS:
                continue
            self.instances[instance[1:] if instance.startswith("\\") else instance] = cell

    def bits(self, port, direction):
        if self.ports.get(port, (None,))[0] != direction:
            raise IsolationError(f"{self.path}: no {direction} port {port}")
        width = self.ports[port][1]
        if width is None:
            return [port]
        high, low = width
        return [f"{port}[{index}]" for index in range(min(high, low), max(high, low) + 1)]


def liberty_files(platform, corner):
    folder = Path(platform) / "lib" / "NLDM"
    standard = []
    for flavour in ("L", "R"):
        for group in LIBERTY_GROUPS:
            found = sorted(folder.glob(f"asap7sc7p5t_{group}_{flavour}VT_{corner}_nldm_*.lib*"))
            if len(found) != 1:
                raise IsolationError(f"{len(found)} {group} {flavour}VT {corner} Liberty files under {folder}")
            standard.append(found[0])
    srams = [folder / f"{sram}.lib" for sram in SRAMS]
    for path in srams:
        if not path.is_file():
            raise IsolationError(f"{path} not found")
    return standard, srams


def liberty_cells(paths):
    """Cell names of each Liberty file, and the integrated clock gates among them."""
    cells, clock_gates = set(), set()
    for path in paths:
        text = read_text(path)
        starts = [(match.start(), match.group(1)) for match in CELL_GROUP.finditer(text)]
        for index, (offset, name) in enumerate(starts):
            cells.add(name)
            stop = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            if "clock_gating_integrated_cell" in text[offset:stop]:
                clock_gates.add(name)
    return cells, clock_gates


# Tool runs

def run(command, log, timeout, threads, folder, report):
    environment = dict(os.environ, YOSYS_MAX_THREADS=str(threads), OMP_NUM_THREADS=str(threads))
    started = time.time()
    with open(log, "w") as stream:
        process = subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT,
                                   env=environment, cwd=folder)
        while True:
            pid, status, usage = os.wait4(process.pid, os.WNOHANG)
            if pid:
                break
            if time.time() - started > timeout:
                process.kill()
                os.wait4(process.pid, 0)
                raise IsolationError(f"{command[0]} timed out after {timeout} s, see {log}")
            time.sleep(0.5)
    process.returncode = os.waitstatus_to_exitcode(status)
    seconds = round(time.time() - started, 1)
    memory = round(usage.ru_maxrss / 1024)
    if process.returncode:
        raise IsolationError(f"yosys exited with {process.returncode}, see {report}\n  "
                             + "\n  ".join(problems(report)))
    return {"seconds": seconds, "megabytes": memory}


def problems(log):
    """Netlist problems and the error from a failed run, else the end of its log."""
    lines = Path(log).read_text(errors="replace").splitlines()
    found = []
    for index, line in enumerate(lines):
        if "conflicting drivers" in line or "has no driver" in line:
            found.append(line.strip())
            found += [follow.strip() for follow in lines[index + 1:index + 4] if follow.startswith("    ")]
        elif re.search(r"\bERROR:", line):
            found.append(line.strip())
    return found[:40] if found else lines[-12:]


def yosys(out, name, lines, timeout, threads):
    script = out / f"{name}.ys"
    script.write_text("\n".join(lines) + "\n")
    usage = run(["yosys", "-l", str(out / f"{name}.log"), "-q", str(script)],
                out / f"{name}.stdout", timeout, threads, out, out / f"{name}.log")
    print(f"  {name}: {usage['seconds']} s, {usage['megabytes']} MB")
    return usage


def sat_verdict(path):
    text = Path(path).read_text(errors="replace")
    if PROVED in text:
        return True
    if REFUTED in text:
        return False
    raise IsolationError(f"no SAT verdict in {path}")


def tie_scan_inputs(module, names):
    """Commands that hold the named inputs of a module at 0 behind unchanged ports."""
    lines = [f"cd {module}"]
    for index, name in enumerate(names):
        lines += [f"rename {name} isolation_tied_{index}",
                  f"delete -port w:isolation_tied_{index}",
                  f"connect -nounset -set isolation_tied_{index} 1'b0",
                  f"add -input {name} 1"]
    return lines + ["cd .."]


# Endpoints

def describe(name, netlist, renamed):
    """Kind and readable name of a compared output."""
    if name in renamed:
        original = renamed[name]
        return ("scan_out port" if original.startswith("scan_out") else "channel scan input"), original
    match = CUT_PIN.match(name)
    if match:
        cell = netlist.instances.get(match["instance"], "?")
        pin = {"D": "data", "C": "clock", "E": "enable"}[match["pin"]]
        return "register " + pin, f"{match['instance']} ({cell})"
    base = re.sub(r"\[\d+\]$", "", name)
    if base in netlist.ports:
        return "output port", name
    instance, _, pin = name.rpartition(".")
    cell = netlist.instances.get(instance)
    if cell is None:
        return "unknown", name
    if cell == "msec_channel":
        return "channel pin", f"{instance}.{pin}"
    if cell in SRAMS:
        return "SRAM pin", f"{instance}.{pin} ({cell})"
    return "clock gate pin", f"{instance}.{pin} ({cell})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("msec_channel", "msec_top"), required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--channel-netlist", help="msec_channel netlist, at the top")
    parser.add_argument("--channel-result", help="result.json of the channel's own run, at the top")
    parser.add_argument("--platform", help="the ASAP7 kit, $FLOW_HOME/platforms/asap7 unless given")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--whole-only", action="store_true",
                        help="leave out the per-endpoint SAT runs, to show the whole-netlist proof failing alone")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    result_path = out / "result.json"
    result_path.unlink(missing_ok=True)
    for stale in list(out.glob("*.txt")) + list(out.glob("*.il")):
        stale.unlink()
    result = {"level": args.level, "netlist": args.netlist, "status": "fail", "runs": {}}
    started = time.time()
    level = args.level
    try:
        # Tools and inputs
        if not shutil.which("yosys"):
            raise IsolationError("yosys not found")
        netlists = [args.netlist] + ([args.channel_netlist] if level == "msec_top" else [])
        for path in netlists:
            if not path or not Path(path).is_file():
                raise IsolationError(f"netlist {path} not found")
        if not args.platform and not os.environ.get("FLOW_HOME"):
            raise IsolationError("FLOW_HOME not set and no --platform given")
        platform = args.platform or Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
        result["sha256"] = digest(args.netlist)
        netlist = Netlist(args.netlist, level)
        scan_inputs = netlist.bits("scan_in", "input")
        scan_outputs = netlist.bits("scan_out", "output")
        netlist.bits("scan_en", "input")
        standard, srams = liberty_files(platform, args.corner)
        known, clock_gates = liberty_cells(standard)
        known |= set(SRAMS)

        # Cell types
        used = {}
        for cell in netlist.instances.values():
            used[cell] = used.get(cell, 0) + 1
        physical = sorted(cell for cell in used if PHYSICAL.match(cell))
        boxes = sorted(cell for cell in used if cell in clock_gates or cell in SRAMS)
        if level == "msec_top":
            boxes.append("msec_channel")
            known.add("msec_channel")
        unknown = sorted(cell for cell in used if cell not in known and cell not in physical)
        if unknown:
            raise IsolationError(f"cell types without a Liberty view: {', '.join(unknown[:10])}")
        result["cells"] = dict(sorted(used.items()))
        reserved = [name for name in list(netlist.instances) + list(netlist.ports) if name.startswith("isolation_")]
        if reserved:
            raise IsolationError(f"names with the check's own prefix isolation_: {', '.join(reserved[:5])}")

        # Allowed endpoints and the channel's own proof
        renamed = {}
        for index, name in enumerate(scan_outputs):
            renamed[f"isolation_scan_out_{index}"] = name
        allowed, held = {}, {}
        if level == "msec_top":
            channel = Netlist(args.channel_netlist, "msec_channel")
            channel_inputs = channel.bits("scan_in", "input")
            instances = sorted(name for name, cell in netlist.instances.items() if cell == "msec_channel")
            for instance in instances:
                match = CHANNEL.match(instance)
                if not match:
                    raise IsolationError(f"channel instance {instance} is not named u_channel_N")
                for index, pin in enumerate(channel_inputs):
                    safe = f"isolation_channel_{match[1]}_scan_in_{index}"
                    renamed[safe] = f"{instance}.{pin}"
                    allowed[safe] = f"scan_in[{match[1]}]"
                held[f"isolation_channel_{match[1]}_scan_en"] = f"{instance}.scan_en"
            own = json.loads(Path(args.channel_result).read_text()) if args.channel_result else {}
            if own.get("status") != "pass" or own.get("sha256") != digest(args.channel_netlist):
                raise IsolationError("no passing channel result for this channel netlist "
                                     f"({args.channel_result}): run scan-isolation-channel first")
            if "scan_out_dependencies" not in own:
                raise IsolationError(f"{args.channel_result} has no scan_out_dependencies entry")
            if own["scan_out_dependencies"]:
                raise IsolationError("the channel's scan_out depends on its scan_in, so its outputs "
                                     "can't stand as free inputs here")
            result["channel_netlist"] = args.channel_netlist
            result["channel_sha256"] = own["sha256"]
        print(f"{level}: {args.netlist}")
        print(f"  {sum(used.values())} instances, {len(used)} cell types, black boxes: {', '.join(boxes)}")

        # Prepared netlist, structural reach and the reduced cone
        (out / "physical.v").write_text("".join(f"module {cell} ();\nendmodule\n" for cell in physical))
        lines = [f"read_liberty -ignore_miss_func {path}" for path in standard]
        lines += [f"read_liberty -lib -ignore_redef {path}" for path in standard if "_SEQ_" in path.name]
        lines += [f"read_liberty -lib {path}" for path in srams]
        lines += [f"read_verilog {HERE / 'state_cut_cells.v'}", f"read_verilog {out / 'physical.v'}"]
        if level == "msec_top":
            lines.append(f"read_verilog -lib {Path(args.channel_netlist).resolve()}")
        lines += [f"read_verilog {Path(args.netlist).resolve()}",
                  f"hierarchy -check -top {level}",
                  f"check -assert {level}",
                  f"techmap -map {HERE / 'state_cut_map.v'}",
                  "rename -enumerate -pattern state% t:isolation_cut_*",
                  "flatten -noscopeinfo",
                  f"cd {level}"]
        lines += [f"delete t:{cell}" for cell in physical]
        kept = "t:* " + " ".join(f"t:{cell} %d" for cell in list(GATES) + list(CUTS) + boxes)
        lines += [f"tee -q -o unmodelled.txt select -list {kept}",
                  f"select -assert-none {kept}",
                  "delete -port w:scan_en",
                  "connect -nounset -set scan_en 1'b0",
                  "expose -evert " + " ".join(f"t:{cell}" for cell in list(CUTS) + boxes),
                  "splitnets -ports"]
        lines += [f"rename {name} isolation_scan_in_{index}" for index, name in enumerate(scan_inputs)]
        lines += [f"rename {original} {safe}" for safe, original in list(renamed.items()) + list(held.items())]
        lines += ["select -assert-none t:* " + " ".join(f"t:{cell} %d" for cell in GATES),
                  "check -assert",
                  "opt_clean -purge",
                  "tee -q -o ports.txt select -list o:*"]
        for index in range(len(scan_inputs)):
            lines.append(f"tee -q -o reach_{index}.txt select -list w:isolation_scan_in_{index} %co* o:* %i")
        lines += ["cd ..",
                  f"copy {level} reduced",
                  "select -set reach reduced/w:isolation_scan_in_* %co* reduced/o:* %i "
                  "reduced/o:isolation_scan_out_* %u reduced/o:isolation_channel_* %u",
                  "delete -port reduced/o:* @reach %d",
                  "opt_clean -purge reduced",
                  "select reduced", "write_rtlil -selected reduced.il",
                  f"select {level}", "write_rtlil -selected prepared.il",
                  "select -clear"]
        try:
            result["runs"]["prepare"] = yosys(out, "prepare", lines, args.timeout, args.threads)
        except IsolationError:
            listed = out / "unmodelled.txt"
            names = listed.read_text().split() if listed.is_file() else []
            if names:
                instances = sorted({re.sub(r"^[^/]*/(\$flatten\\)?(.*?)(\.\$auto\$.*)?$", r"\2", name)
                                    for name in names})
                cells = ", ".join(f"{name} ({netlist.instances.get(name, '?')})" for name in instances[:10])
                raise IsolationError(f"state the check has not modelled, in {len(instances)} "
                                     f"instance{'s' if len(instances) > 1 else ''}: {cells}")
            raise

        compared = [line.split("/", 1)[1] for line in (out / "ports.txt").read_text().split()]
        reach = {}
        for index in range(len(scan_inputs)):
            for line in (out / f"reach_{index}.txt").read_text().split():
                name = line.split("/", 1)[1]
                reach.setdefault(name, set()).add(index)
        result["compared_outputs"] = len(compared)
        print(f"  {len(compared)} outputs compared, {len(reach)} reached from scan_in through logic")

        # Each reached output against each scan input that reaches it. The scan
        # outputs and the channels' scan inputs are left out of the whole-netlist
        # proof, so they are taken against every scan input here.
        endpoints = sorted(set(reach) | set(renamed))
        depends = {name: set() for name in endpoints}
        if not args.whole_only:
            safe = {name: f"isolation_endpoint_{index}" for index, name in enumerate(endpoints)}
            lines = ["read_rtlil reduced.il"]
            lines += [f"tee -q -o held_{name}.txt sat -prove {name} 0 reduced" for name in held]
            lines.append("cd reduced")
            lines += [f"rename {name} {alias}" for name, alias in safe.items()]
            lines.append("cd ..")
            checks = []
            for index in range(len(scan_inputs)):
                names = [name for name in endpoints if name in renamed or index in reach[name]]
                lines += [f"copy reduced gold_{index}"]
                lines += tie_scan_inputs(f"gold_{index}", [f"isolation_scan_in_{index}"])
                lines.append(f"miter -equiv -make_outcmp -flatten gold_{index} reduced miter_{index}")
                for name in names:
                    report = f"sat_{index}_{safe[name]}.txt"
                    lines.append(f"tee -q -o {report} sat -prove cmp_{safe[name]} 1 miter_{index}")
                    checks.append((name, index, report))
            result["runs"]["endpoints"] = yosys(out, "endpoints", lines, args.timeout, args.threads)
            for name, index, report in checks:
                if not sat_verdict(out / report):
                    depends[name].add(index)
            loose = [original for name, original in held.items() if not sat_verdict(out / f"held_{name}.txt")]
            if loose:
                raise IsolationError(f"scan_en of the channel is not held at 0 on {', '.join(loose)}, "
                                     "which the channel's proof assumes")
            if held:
                print(f"  scan_en held at 0 on the {len(held)} channels")

        # Verdict on each reached output
        failures, notes, rows = [], [], []
        scan_out_dependencies = {}
        for name in endpoints:
            kind, label = describe(name, netlist, renamed)
            bits = sorted(depends[name])
            sources = ", ".join(scan_inputs[bit] for bit in bits) or "none"
            reached = ", ".join(scan_inputs[bit] for bit in sorted(reach.get(name, ()))) or "none"
            if reached == "none" and not bits:
                continue
            row = {"endpoint": label, "kind": kind, "reached_from": reached, "depends_on": sources}
            if row in rows:
                continue
            rows.append(row)
            if kind == "scan_out port":
                if bits:
                    scan_out_dependencies[label] = [scan_inputs[bit] for bit in bits]
                    notes.append(f"{label} depends on {sources}")
            elif name in allowed:
                if [scan_inputs[bit] for bit in bits] not in ([], [allowed[name]]):
                    failures.append(f"{label} ({kind}) depends on {sources}")
            elif bits:
                failures.append(f"{label} ({kind}) depends on {sources}")
        failures = list(dict.fromkeys(failures))
        result["endpoints"] = rows
        result["scan_out_dependencies"] = scan_out_dependencies
        print(f"  {'endpoint':60} {'kind':20} {'reached from':14} depends on")
        for row in rows:
            print(f"  {row['endpoint']:60} {row['kind']:20} {row['reached_from']:14} {row['depends_on']}")
        for name in scan_outputs:
            if not any(row["endpoint"] == name for row in rows):
                print(f"  {name}: no path from scan_in")
        for note in notes:
            print(f"  note: {note}")
        if failures:
            for line in failures[:20]:
                print(f"  FAIL {line}")
            raise IsolationError(f"{len(failures)} endpoint{'s' if len(failures) > 1 else ''} "
                                 f"depend{'' if len(failures) > 1 else 's'} on scan_in")

        # Whole-netlist proof, every output but scan_out and the channels' scan inputs
        lines = ["read_rtlil prepared.il", f"cd {level}"]
        lines += [f"delete -port w:{name}" for name in renamed]
        lines += ["cd ..", f"copy {level} gold"]
        lines += tie_scan_inputs("gold", [f"isolation_scan_in_{index}" for index in range(len(scan_inputs))])
        lines += [f"miter -equiv gold {level} miter",
                  "flatten -noscopeinfo miter",
                  "opt_merge miter",
                  "opt_clean -purge miter",
                  "tee -q -o miter_stat.txt stat miter",
                  "tee -q -o proof.txt sat -prove trigger 0 miter"]
        result["runs"]["proof"] = yosys(out, "proof", lines, args.timeout, args.threads)
        if not sat_verdict(out / "proof.txt"):
            raise IsolationError("the whole-netlist miter found an output that depends on scan_in"
                                 + ("" if args.whole_only else ", but no reached endpoint did")
                                 + ", see proof.txt")

        result["seconds"] = round(time.time() - started)
        result["status"] = "pass"
        print(f"SCAN ISOLATION PASS {level}: {len(compared)} outputs independent of "
              f"{len(scan_inputs)} scan inputs with scan_en at 0, {result['seconds']} s")
    except (IsolationError, OSError, UnicodeDecodeError, json.JSONDecodeError) as error:
        result["error"] = str(error)
        result["seconds"] = round(time.time() - started)
        print(f"ERROR: {error}")
        print(f"SCAN ISOLATION FAIL {level}")
    except Exception as error:
        traceback.print_exc()
        result["error"] = f"crash in {Path(__file__).name}: {error!r}"
        print(f"SCAN ISOLATION FAIL {level}")
    (out / "prepared.il").unlink(missing_ok=True)
    result_path.write_text(json.dumps(result, indent=1) + "\n")
    return 0 if result["status"] == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
