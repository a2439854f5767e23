#!/usr/bin/env python3
"""Edited netlists that the scan isolation check must reject, and the runs that show it."""

import argparse
import json
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
STATEMENT = re.compile(r"^[ \t]*(\\\S+|[A-Za-z_][\w$]*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)[ \t]*\(", re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
PASSING = re.compile(r"^(BUF|HB|INV|CKINV)\w*_ASAP7_75t_[LR]$")
FLOP = re.compile(r"^SDFHx\d_ASAP7_75t_[LR]$")


class BadInputError(Exception):
    pass


class Edit:
    """A netlist held as text, with its instance statements indexed."""

    def __init__(self, path):
        self.text = Path(path).read_text()
        self.index()

    def index(self):
        self.cells, self.loads = {}, {}
        for match in STATEMENT.finditer(self.text):
            cell, name = match.group(1), match.group(2)
            if cell in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            end = self.text.find(";", match.end())
            pins = {pin: value.strip() for pin, value in PIN.findall(self.text[match.end():end])}
            self.cells[name] = (cell, match.start(), end, pins)
            for pin, net in pins.items():
                self.loads.setdefault(net, []).append((name, pin))

    def find(self, test):
        for name, (cell, _, _, pins) in self.cells.items():
            if test(name, cell, pins):
                return name
        raise BadInputError("no instance fits the edit")

    def head_flop(self, port):
        """First scan flop that a scan input reaches through buffers and inverters."""
        nets, seen = [port], set()
        while nets:
            net = nets.pop(0)
            for name, pin in self.loads.get(net, []):
                cell, _, _, pins = self.cells[name]
                if FLOP.match(cell) and pin == "SI":
                    return name
                if PASSING.match(cell) and pin == "A" and pins.get("Y") not in seen:
                    seen.add(pins["Y"])
                    nets.append(pins["Y"])
        raise BadInputError(f"no scan flop behind {port}")

    def statement(self, name):
        _, start, end, _ = self.cells[name]
        return self.text[start:end]

    def replace(self, name, statement):
        _, start, end, _ = self.cells[name]
        self.text = self.text[:start] + statement + self.text[end:]
        self.index()

    def set_pin(self, name, pin, value):
        edited, count = re.subn(r"\.%s\([^()]*\)" % pin, lambda match: f".{pin}({value} )",
                                self.statement(name))
        if count != 1:
            raise BadInputError(f"{name} has no pin {pin}")
        self.replace(name, edited)

    def write(self, path):
        Path(path).write_text(self.text)


def label(name):
    return name[1:] if name.startswith("\\") else name


# Cases

def channel_cases(netlist, folder):
    cases = []

    def case(name, description, edit=None, endpoint=None, source=None, error=None, path=None):
        target = path or folder / f"{name}.v"
        if edit is not None:
            edit.write(target)
        cases.append({"name": name, "level": "msec_channel", "netlist": str(target),
                      "description": description, "endpoint": endpoint, "source": source, "error": error})

    edit = Edit(netlist)
    head = edit.head_flop("scan_in[0]")
    edit.set_pin(head, "SE", "1'b1")
    case("head_flop_se_high", f"SE of {label(head)}, the first flop of chain 0, tied to 1",
         edit, label(head), "scan_in[0]")
    case("whole_netlist_alone", "head_flop_se_high without the per-endpoint runs",
         error="whole-netlist miter", path=folder / "head_flop_se_high.v")
    cases[-1]["whole_only"] = True

    edit = Edit(netlist)
    heads = {edit.head_flop(f"scan_in[{index}]") for index in range(4)}
    flop = edit.find(lambda name, cell, pins: FLOP.match(cell) and name not in heads)
    edit.set_pin(flop, "D", "scan_in[1]")
    case("scan_in_on_d", f"D of {label(flop)} moved onto scan_in[1]", edit, label(flop), "scan_in[1]")

    edit = Edit(netlist)
    driver = edit.find(lambda name, cell, pins: pins.get("Y") == "cfg_done" and "A" in pins)
    edit.set_pin(driver, "A", "scan_in[2]")
    case("scan_in_on_output", f"input of {label(driver)}, the driver of cfg_done, moved onto scan_in[2]",
         edit, "cfg_done", "scan_in[2]")

    edit = Edit(netlist)
    sram = edit.find(lambda name, cell, pins: cell.startswith("fakeram") and "we_in" in pins)
    edit.set_pin(sram, "we_in", "scan_in[3]")
    case("scan_in_on_sram", f"we_in of {label(sram)} moved onto scan_in[3]",
         edit, f"{label(sram)}.we_in", "scan_in[3]")

    edit = Edit(netlist)
    gate = edit.find(lambda name, cell, pins: cell.startswith("ICG") and "ENA" in pins)
    edit.set_pin(gate, "ENA", "scan_in[0]")
    case("scan_in_on_clock_gate", f"ENA of the clock gate {label(gate)} moved onto scan_in[0]",
         edit, f"{label(gate)}.ENA", "scan_in[0]")

    edit = Edit(netlist)
    pins = edit.cells[flop][3]
    cell = re.sub(r"^SDFHx\d", "DFFASRHQNx1", edit.cells[flop][0])
    edit.replace(flop, f" {cell} {flop} (.CLK({pins['CLK']} ), .D({pins['D']} ), "
                       f".QN({pins['QN']} ), .RESETN(1'b1), .SETN(1'b1))")
    case("flop_with_set_reset", f"{label(flop)} replaced by DFFASRHQNx1, which the cut does not model",
         edit, error="not modelled")

    edit = Edit(netlist)
    inverter = edit.find(lambda name, cell, pins: cell.startswith("INVx1_") and "Y" in pins)
    edit.replace(inverter, edit.statement(inverter).replace(edit.cells[inverter][0], "INVx1_ASAP7_75t_Q", 1))
    case("unknown_cell", f"{label(inverter)} given a cell type the kit does not have", edit,
         error="without a Liberty view")

    edit = Edit(netlist)
    other = edit.find(lambda name, cell, pins: cell.startswith("INVx1_") and pins.get("Y") not in (None, "cfg_done"))
    edit.set_pin(other, "Y", "cfg_done")
    case("two_drivers", f"output of {label(other)} moved onto cfg_done, which then has two drivers",
         edit, error="conflicting drivers")

    edit = Edit(netlist)
    edit.replace(other, edit.statement(other)[:-1])
    case("syntax_error", f"closing parenthesis of {label(other)} deleted", edit, error="syntax error")

    text = Path(netlist).read_text()
    (folder / "truncated.v").write_text(text[: len(text) * 3 // 5])
    case("truncated", "the last 40% of the netlist cut off", error="no endmodule")

    case("missing_netlist", "a netlist path that does not exist", path=folder / "missing.v",
         error="not found")
    return cases


def top_cases(netlist, folder):
    cases = []

    def case(name, description, edit, endpoint=None, source=None, error=None, channel_result=True):
        target = folder / f"{name}.v" if edit else Path(netlist)
        if edit:
            edit.write(target)
        cases.append({"name": name, "level": "msec_top", "netlist": str(target), "description": description,
                      "endpoint": endpoint, "source": source, "error": error,
                      "channel_result": channel_result})

    def first_scan_input(edit, channel):
        value = edit.cells[channel][3]["scan_in"]
        return [part.strip() for part in value.strip("{}").split(",")][-1]

    edit = Edit(netlist)
    first, second = first_scan_input(edit, "u_channel_0"), first_scan_input(edit, "u_channel_1")
    for channel, new in (("u_channel_0", second), ("u_channel_1", first)):
        value = edit.cells[channel][3]["scan_in"]
        parts = value.strip("{}").rsplit(",", 1)
        edit.set_pin(channel, "scan_in", "{" + parts[0] + ", " + new + " }")
    case("channels_crossed", "scan_in[0] of u_channel_0 and u_channel_1 swapped",
         edit, "u_channel_1.scan_in[0]", "scan_in[0]")

    edit = Edit(netlist)
    edit.set_pin("u_channel_2", "cfg_valid", "scan_in[2]")
    case("scan_in_on_channel_pin", "cfg_valid of u_channel_2 moved onto scan_in[2]",
         edit, "u_channel_2.cfg_valid", "scan_in[2]")

    edit = Edit(netlist)
    edit.set_pin("u_channel_3", "scan_en", "1'b1")
    case("channel_scan_en_high", "scan_en of u_channel_3 tied to 1", edit, error="not held at 0")

    edit = Edit(netlist)
    head = edit.head_flop("scan_in[8]")
    edit.set_pin(head, "SE", "1'b1")
    case("reg_chain_head_se_high", f"SE of {label(head)}, the first flop of chain 8, tied to 1",
         edit, label(head), "scan_in[8]")

    case("no_channel_result", "the top run without the channel's result", None,
         error="no passing channel result", channel_result=False)
    return cases


# Runs

def run_case(case, args):
    out = Path(args.out) / case["name"]
    command = [sys.executable, str(HERE / "scan_isolation.py"), "--level", case["level"],
               "--netlist", case["netlist"], "--out", str(out), "--threads", "1"]
    if case.get("whole_only"):
        command.append("--whole-only")
    if case["level"] == "msec_top":
        command += ["--channel-netlist", args.channel_netlist]
        if case.get("channel_result"):
            command += ["--channel-result", args.channel_result]
    out.mkdir(parents=True, exist_ok=True)
    started = time.time()
    with open(out / "check.log", "w") as stream:
        status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode
    result_path = out / "result.json"
    result = json.loads(result_path.read_text()) if result_path.is_file() else {}
    reason = result.get("error", "")
    shown, lines = False, reason.splitlines() or ["no error recorded"]
    if status and result.get("status") == "fail":
        if case["error"]:
            lines = [line for line in lines if case["error"] in line] or lines
            shown = case["error"] in reason
        else:
            rows = [row for row in result.get("endpoints", [])
                    if case["endpoint"] in row["endpoint"] and case["source"] in row["depends_on"].split(", ")]
            lines = [f"{row['endpoint']} depends on {row['depends_on']}" for row in rows] or lines
            shown = bool(rows)
    return {"name": case["name"], "exit": status, "shown": shown, "seconds": round(time.time() - started),
            "reason": lines[0].strip()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--channel-netlist", required=True)
    parser.add_argument("--channel-result", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--only", help="comma-separated case names")
    args = parser.parse_args()

    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    try:
        cases = channel_cases(args.channel_netlist, folder) + top_cases(args.top_netlist, folder)
    except (BadInputError, OSError, KeyError) as error:
        print(f"ERROR: bad inputs not made: {error}")
        print("SCAN ISOLATION SELFTEST FAIL")
        return 1
    if args.only:
        cases = [case for case in cases if case["name"] in args.only.split(",")]
    if not cases:
        print("SCAN ISOLATION SELFTEST FAIL: no bad inputs")
        return 1
    (folder / "cases.json").write_text(json.dumps(cases, indent=1) + "\n")

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        rows = list(pool.map(lambda case: run_case(case, args), cases))
    for case, row in zip(cases, rows):
        verdict = "failed as expected" if row["shown"] else "NOT SHOWN"
        print(f"  {row['name']:24} {case['level']:13} {row['seconds']:5} s  {verdict}: {row['reason']}")
    missed = [row["name"] for row in rows if not row["shown"]]
    (folder / "summary.json").write_text(json.dumps(rows, indent=1) + "\n")
    if missed:
        print(f"SCAN ISOLATION SELFTEST FAIL: {', '.join(missed)} not rejected for the expected reason")
        return 1
    print(f"SCAN ISOLATION SELFTEST PASS: {len(rows)} bad inputs rejected, each for its expected reason")
    return 0


if __name__ == "__main__":
    sys.exit(main())
