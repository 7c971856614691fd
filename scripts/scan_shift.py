#!/usr/bin/env python3

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb" / "scan" / "rxc_scan_tb.sv"
MACROS = ROOT / "tb" / "macros"

# chains of the scan section of the specification
CHAINS = {"rxc_lane": 4, "rxc_top": 18}
LANE_CHAINS = 4
PARTITION_BITS = 16
PARTITION = "rxc_lane"
CHAIN_SPREAD = 0.10

# flush: a run of zeros, a run of ones, then a 31-bit LFSR sequence, long
# enough to pass the longest chain in the database with room to spare
RUN_LENGTH = 64
WINDOW = 128
MARGIN = 256

KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(L|R|SL)$")
VT_OF_TAG = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_(L|R|SL)$")
INVERTING = re.compile(r"^(INV|CKINV)")
NON_INVERTING = re.compile(r"^(BUF|HB|CKBUF)")


def default_path(level, name):
    return ROOT / "build" / "flow" / level / name


def chain_domain(level, chain):
    if level == "rxc_lane":
        return "lane_rclk" if chain == 0 else "core_clk"
    if chain >= PARTITION_BITS:
        return "core_clk"
    lane, index = divmod(chain, LANE_CHAINS)
    return f"lane_rclk{lane}" if index == 0 else "core_clk"


# chain trace in a database, run inside openroad

def trace_database(odb_path, out_path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, str(odb_path))
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise SystemExit(f"no design in {odb_path}")
    block = chip.getBlock()

    def signal_mterms(master, io):
        return [m for m in master.getMTerms()
                if m.getSigType() not in ("POWER", "GROUND") and m.getIoType() == io]

    def targets(net):
        # scan loads reached from net through buffers and inverters, each
        # with the number of inversions on the way
        found = []
        seen = set()
        stack = [(net, 0)]
        while stack:
            current, inversions = stack.pop()
            if current.getName() in seen:
                continue
            seen.add(current.getName())
            for bterm in current.getBTerms():
                if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                    found.append({"kind": "port", "name": bterm.getName(), "inversions": inversions})
            for iterm in current.getITerms():
                if iterm.getIoType() != "INPUT":
                    continue
                inst = iterm.getInst()
                master = inst.getMaster()
                pin = iterm.getMTerm().getName()
                if master.isBlock():
                    if pin.startswith("scan_in"):
                        found.append({"kind": "block", "name": inst.getName(), "pin": pin,
                                      "inversions": inversions})
                    continue
                if pin == "SI" and master.getName().startswith("SDFH"):
                    found.append({"kind": "flop", "name": inst.getName(), "inversions": inversions})
                    continue
                outputs = signal_mterms(master, "OUTPUT")
                if len(signal_mterms(master, "INPUT")) != 1 or len(outputs) != 1:
                    continue
                if INVERTING.match(master.getName()):
                    step = 1
                elif NON_INVERTING.match(master.getName()):
                    step = 0
                else:
                    continue
                next_net = inst.findITerm(outputs[0].getName()).getNet()
                if next_net is not None:
                    stack.append((next_net, inversions + step))
        return found

    chains = {}
    for bterm in block.getBTerms():
        match = re.fullmatch(r"scan_in\[(\d+)\]", bterm.getName())
        if not match:
            continue
        chain = {"flops": 0, "inversions": 0, "blocks": [], "end": None, "first": None, "last": None}
        net = bterm.getNet()
        visited = set()
        while net is not None:
            found = targets(net)
            if len(found) != 1:
                chain["end"] = f"{len(found)} scan loads on net {net.getName()}"
                break
            target = found[0]
            chain["inversions"] += target["inversions"]
            if target["kind"] == "port":
                chain["end"] = target["name"]
                break
            if target["kind"] == "block":
                chain["blocks"].append([target["name"], target["pin"]])
                out_pin = target["pin"].replace("scan_in", "scan_out")
                iterm = block.findInst(target["name"]).findITerm(out_pin)
                net = iterm.getNet() if iterm is not None else None
                if net is None:
                    chain["end"] = f"{target['name']}/{out_pin} unconnected"
                continue
            name = target["name"]
            if name in visited:
                chain["end"] = f"loop at {name}"
                break
            visited.add(name)
            chain["flops"] += 1
            chain["first"] = chain["first"] or name
            chain["last"] = name
            # the flop's QN inverts what SI shifted in
            chain["inversions"] += 1
            net = block.findInst(name).findITerm("QN").getNet()
            if net is None:
                chain["end"] = f"{name}/QN unconnected"
        chains[int(match.group(1))] = chain
    Path(out_path).write_text(json.dumps({"design": block.getName(), "chains": chains}))


class Report:
    def __init__(self):
        self.failures = []

    def fail(self, message):
        self.failures.append(f"FAIL {message}")


def read_database(odb_path, work, report):
    if not odb_path.is_file():
        report.fail(f"missing database {odb_path}")
        return None
    out = work / (odb_path.parent.name + "_" + odb_path.stem + "_chains.json")
    command = ["openroad", "-python", "-exit", "-no_splash", "-threads", "1",
               str(Path(__file__).resolve()), "--trace", str(odb_path.resolve()), str(out)]
    out.unlink(missing_ok=True)
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        report.fail(f"openroad cannot trace {odb_path}: {error}")
        return None
    if result.returncode != 0 or not out.is_file():
        report.fail(f"openroad cannot trace {odb_path}: {result.stderr.strip()[-300:]}")
        return None
    data = json.loads(out.read_text())
    return {int(k): v for k, v in data["chains"].items()}


def expected_chains(level, top, lane, report):
    # flops and polarity of each chain as the database has them, the
    # partition's chains counted into the top's
    expected = {}
    for index in range(CHAINS[level]):
        chain = top.get(index)
        if chain is None:
            report.fail(f"database: no port scan_in[{index}]")
            continue
        if chain["end"] != f"scan_out[{index}]":
            report.fail(f"database: chain {index} ends at {chain['end']}")
            continue
        flops = chain["flops"]
        inversions = chain["inversions"]
        wanted = []
        if level == "rxc_top" and index < PARTITION_BITS:
            lane_index, lane_chain = divmod(index, LANE_CHAINS)
            wanted = [[f"u_lane{lane_index}", f"scan_in[{lane_chain}]"]]
        if chain["blocks"] != wanted:
            passed = ", ".join("/".join(b) for b in chain["blocks"]) or "no partition"
            report.fail(f"database: chain {index} passes {passed}, expected "
                        + (", ".join("/".join(b) for b in wanted) or "no partition"))
            continue
        broken = False
        for _, pin in chain["blocks"]:
            inner = lane.get(int(re.search(r"\d+", pin).group()))
            if inner is None or inner["end"] != pin.replace("scan_in", "scan_out"):
                report.fail(f"database: partition chain {pin} is broken")
                broken = True
                break
            flops += inner["flops"]
            inversions += inner["inversions"]
        if broken:
            continue
        if flops == 0:
            report.fail(f"database: chain {index} has no flops")
            continue
        expected[index] = {"flops": flops, "inverting": inversions % 2 == 1,
                           "own": chain["flops"]}
    return expected


# cell models

def netlist_masters(paths):
    masters = {}
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((\)?)")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
    for path in paths:
        with open(path) as netlist:
            for line in netlist:
                match = instance.match(line)
                if match and match.group(1) not in keywords:
                    empty = match.group(3) == ")"
                    masters[match.group(1)] = masters.get(match.group(1), True) and empty
    return masters


def kit_liberty(vt):
    directory = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    return [
        directory / f"asap7sc7p5t_AO_{vt}_TT_nldm_211120.lib.gz",
        directory / f"asap7sc7p5t_INVBUF_{vt}_TT_nldm_220122.lib.gz",
        directory / f"asap7sc7p5t_OA_{vt}_TT_nldm_211120.lib.gz",
        directory / f"asap7sc7p5t_SIMPLE_{vt}_TT_nldm_211120.lib.gz",
        directory / f"asap7sc7p5t_SEQ_{vt}_TT_nldm_220123.lib",
    ]


CLOCK_GATE_MODEL = """module {name} (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  // enable latch is open while the clock is low
  always_latch
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule
"""


def write_cell_models(masters, work, report):
    # Combinational cells and flops come from the kit's Liberty functions
    # through Yosys. It leaves out the clock gates, whose state table it
    # cannot read, so their model is written here.
    tags = sorted({KIT_CELL.match(m).group(1) for m in masters if KIT_CELL.match(m)})
    files = [path for tag in tags for path in kit_liberty(VT_OF_TAG[tag])]
    for path in files:
        if not path.is_file():
            report.fail(f"missing Liberty file {path}")
            return None
    models = work / "cells.v"
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in files)
    script += f"write_verilog -noattr {models}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0 or not models.is_file():
        report.fail(f"yosys cannot read the kit's Liberty: {result.stderr.strip()[-300:]}")
        return None
    defined = set(re.findall(r"^module (\w+)\(", models.read_text(), re.M))

    macros = {path.stem: path for path in sorted(MACROS.glob("*.sv"))}
    sources = [models]
    extra = []
    for master, empty in sorted(masters.items()):
        if master in defined or master == PARTITION:
            continue
        if master in macros:
            sources.append(macros[master])
        elif CLOCK_GATE.match(master):
            extra.append(CLOCK_GATE_MODEL.format(name=master))
        elif empty:
            # taps, fillers and the like have no signal pins
            extra.append(f"module {master};\nendmodule\n")
        else:
            report.fail(f"no model for cell {master}")
    if extra:
        gates = work / "cells_extra.v"
        gates.write_text("\n".join(extra))
        sources.append(gates)
    return sources


# flush stimulus

def lfsr_bits(seed, count):
    state = seed & 0x7FFFFFFF or 1
    bits = []
    for _ in range(count):
        bit = ((state >> 30) ^ (state >> 27)) & 1
        state = ((state << 1) | bit) & 0x7FFFFFFF
        bits.append("1" if bit else "0")
    return "".join(bits)


def stimulus(chains, cycles):
    streams = []
    for index in range(chains):
        prbs = lfsr_bits(0x1F2E3D4C + 7919 * index, cycles - 2 * RUN_LENGTH)
        streams.append("0" * RUN_LENGTH + "1" * RUN_LENGTH + prbs)
    return streams


# simulation

def build_simulator(level, sources, cycles, work, report):
    # The C++ is compiled without optimization, which saves four fifths of the
    # build, and Verilator's data-flow pass is left out, which took 460 of
    # 590 s at the top. A flush takes about a second either way.
    obj = work / "obj"
    command = ["verilator", "--binary", "--timing", "-j", "2", "--top-module", "rxc_scan_tb",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
               "--timescale", "1ns/1ps", "-fno-dfg", "--x-initial", "unique", "--x-assign", "unique",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               f"-GCYCLES={cycles}", "-Mdir", str(obj), "-o", "scan_sim"]
    if level == "rxc_top":
        command.append("+define+SCAN_TOP")
    command += [str(s) for s in sources] + [str(BENCH)]
    log = work / "verilator.log"
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    binary = obj / "scan_sim"
    if result.returncode != 0 or not binary.is_file():
        errors = [line for line in log.read_text().splitlines() if "%Error" in line]
        for line in errors[:10]:
            print("  " + line)
        report.fail(f"verilator cannot build the bench, see {log}")
        return None
    return binary


def simulate(binary, stimulus_file, fill, work, report):
    # fill 0 and 1 start every register and undriven net at all zeros or
    # all ones, so a sample that differs between the two runs is unknown
    samples = work / f"samples_{fill}.txt"
    samples.unlink(missing_ok=True)
    log = work / f"sim_{fill}.log"
    command = [str(binary), f"+verilator+rand+reset+{fill}", "+verilator+seed+1",
               f"+stimulus={stimulus_file}", f"+samples={samples}"]
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=3600)
        except subprocess.TimeoutExpired:
            report.fail(f"simulation with initial state {fill} timed out")
            return None
    text = log.read_text()
    if result.returncode != 0 or "SCAN BENCH DONE" not in text:
        report.fail(f"simulation with initial state {fill} stopped, see {log}")
        return None
    return samples.read_text().split()


# flush analysis

def follows(stream, samples):
    # delay and polarity with which samples repeat stream, found from the last
    # WINDOW samples
    window = samples[-WINDOW:]
    inverted = stream.translate(str.maketrans("01", "10"))
    found = []
    for inverting, source in ((False, stream), (True, inverted)):
        position = source.find(window)
        while position >= 0:
            found.append((len(samples) - WINDOW - position, inverting))
            position = source.find(window, position + 1)
    return found[0] if len(found) == 1 else None


def mismatches(stream, samples, delay, inverting):
    count = 0
    for time_step in range(delay, len(samples)):
        bit = stream[time_step - delay]
        if inverting:
            bit = "1" if bit == "0" else "0"
        if samples[time_step] != bit:
            count += 1
    return count


def analyse(level, expected, streams, runs, report):
    chains = CHAINS[level]
    cycles = len(streams[0])
    columns = {}
    for fill, lines in runs.items():
        if len(lines) != cycles or any(len(line) != chains for line in lines):
            report.fail(f"the bench wrote {len(lines)} samples with initial state {fill}, "
                        f"expected {cycles} of {chains} bits")
            return {}
        columns[fill] = ["".join(line[chains - 1 - index] for line in lines)
                         for index in range(chains)]

    measured = {}
    for index in range(chains):
        name = f"chain {index}"
        outputs = {fill: columns[fill][index] for fill in columns}
        first = outputs[min(outputs)]
        want = expected.get(index)
        flush = want["flops"] if want else 0

        result = follows(streams[index], first)
        if result is None:
            tail = first[flush:]
            if len(set(tail)) <= 1:
                value = tail[:1] or "-"
                report.fail(f"{name}: passes no data, scan_out[{index}] stays at {value}")
            else:
                others = [other for other in range(chains)
                          if other != index and follows(streams[other], first)]
                if others:
                    report.fail(f"{name}: scan_out[{index}] follows scan_in[{others[0]}]")
                else:
                    report.fail(f"{name}: scan_out[{index}] does not follow scan_in[{index}] "
                                f"within {cycles - WINDOW} cycles")
            measured[index] = None
        else:
            delay, inverting = result
            flush = delay
            measured[index] = {"flops": delay, "inverting": inverting}
            for fill, samples in outputs.items():
                wrong = mismatches(streams[index], samples, delay, inverting)
                if wrong:
                    report.fail(f"{name}: {wrong} of {cycles - delay} samples after the flush "
                                f"differ from scan_in[{index}] (initial state {fill})")
                    break

        fills = sorted(outputs)
        unknown = sum(1 for step in range(flush, cycles)
                      if len({outputs[fill][step] for fill in fills}) > 1)
        if unknown:
            report.fail(f"{name}: scan_out[{index}] unknown in {unknown} of {cycles - flush} "
                        "samples after the flush")

        got = measured[index]
        if got and want:
            if got["flops"] != want["flops"]:
                report.fail(f"{name}: {got['flops']} flops, the database has {want['flops']}")
            if got["inverting"] != want["inverting"]:
                report.fail(f"{name}: " + ("inverting" if got["inverting"] else "non-inverting")
                            + ", the database traces it "
                            + ("inverting" if want["inverting"] else "non-inverting"))
    return measured


def check_balance(level, expected, report):
    # chains of one domain, counted over the level's own flops
    domains = {}
    for index, chain in expected.items():
        if chain["own"]:
            domains.setdefault(chain_domain(level, index), []).append(chain["own"])
    for domain, lengths in sorted(domains.items()):
        if max(lengths) - min(lengths) > CHAIN_SPREAD * max(lengths):
            report.fail(f"balance: chains on {domain} of " + ", ".join(map(str, lengths))
                        + f" flops differ by more than {CHAIN_SPREAD:.0%}")


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--trace":
        trace_database(sys.argv[2], sys.argv[3])
        return 0
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(CHAINS))
    parser.add_argument("--netlist", type=Path, help="6_final.v of the level by default")
    parser.add_argument("--db", type=Path, help="6_final.odb of the level by default")
    parser.add_argument("--lane-netlist", type=Path, help="the partition's, for rxc_top")
    parser.add_argument("--lane-db", type=Path, help="the partition's, for rxc_top")
    parser.add_argument("--out", type=Path, help="build/checks/scan/LEVEL by default")
    args = parser.parse_args()
    level = args.level
    netlist = args.netlist or default_path(level, "6_final.v")
    database = args.db or default_path(level, "6_final.odb")
    lane_netlist = args.lane_netlist or default_path(PARTITION, "6_final.v")
    lane_database = args.lane_db or default_path(PARTITION, "6_final.odb")
    work = (args.out or ROOT / "build" / "checks" / "scan" / level).resolve()
    work.mkdir(parents=True, exist_ok=True)
    report = Report()
    started = time.monotonic()

    netlists = [netlist] + ([lane_netlist] if level == "rxc_top" else [])
    databases = [database] + ([lane_database] if level == "rxc_top" else [])
    print(f"{level} " + " ".join(str(p) for p in netlists + databases))
    for path in netlists:
        if not path.is_file():
            report.fail(f"missing netlist {path}")

    traced = [read_database(path, work, report) for path in databases]
    expected = {}
    if all(t is not None for t in traced):
        expected = expected_chains(level, traced[0], traced[1] if len(traced) > 1 else {}, report)
        check_balance(level, expected, report)

    measured = {}
    if not report.failures:
        masters = netlist_masters(netlists)
        if level == "rxc_top" and PARTITION not in masters:
            report.fail(f"{netlist} has no {PARTITION} instance")
        sources = write_cell_models(masters, work, report)
        longest = max(chain["flops"] for chain in expected.values())
        cycles = longest + 2 * RUN_LENGTH + WINDOW + max(MARGIN, longest // 10)
        streams = stimulus(CHAINS[level], cycles)
        stimulus_file = work / "stimulus.txt"
        stimulus_file.write_text("".join(
            "".join(streams[index][step] for index in reversed(range(CHAINS[level]))) + "\n"
            for step in range(cycles)))
        binary = None
        if sources and not report.failures:
            built = time.monotonic()
            binary = build_simulator(level, sources + netlists, cycles, work, report)
            print(f"  build {time.monotonic() - built:.0f} s")
        if binary:
            runs = {}
            for fill in (0, 1):
                ran = time.monotonic()
                runs[fill] = simulate(binary, stimulus_file, fill, work, report)
                print(f"  shift {cycles} cycles with initial state {fill}: "
                      f"{time.monotonic() - ran:.0f} s")
            if all(r is not None for r in runs.values()):
                measured = analyse(level, expected, streams, runs, report)

    if expected:
        print(f"  {'chain':>5}  {'domain':<10} {'flops':>6} {'database':>8}  polarity")
        for index in range(CHAINS[level]):
            want = expected.get(index)
            got = measured.get(index)
            print(f"  {index:>5}  {chain_domain(level, index):<10} "
                  f"{got['flops'] if got else '-':>6} {want['flops'] if want else '-':>8}  "
                  + (("inverting" if got["inverting"] else "non-inverting") if got else "-"))
    print(f"  {time.monotonic() - started:.0f} s in all")
    for line in report.failures:
        print(line)
    print("SCAN FAIL" if report.failures else "SCAN PASS")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
