#!/usr/bin/env python3

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPTS = ROOT / "scripts"
WRITE_SYNC_BIT = r"u_buffer_read.u_write_sync.stage[3]$_DFF_P_"
LANE_LEAF = r"u_buffer_write.g_entry[0].stored_data[0]$_DFF_P_"
EXTRA_BUFFERS = 16


# copies with one fault each

def level_copy(source, target, netlist=None, spefs=None, drop=()):
    """A level folder like the sign-off's, with the given netlist or parasitics text in place."""
    shutil.rmtree(target, ignore_errors=True)
    (target / "layout").mkdir(parents=True)
    (target / "parasitics").mkdir()
    marker = source / "DEVELOPMENT"
    if marker.is_file():
        shutil.copy(marker, target / "DEVELOPMENT")
    if netlist is None:
        (target / "layout" / "final.v").symlink_to(source / "layout" / "final.v")
    else:
        (target / "layout" / "final.v").write_text(netlist)
    for spef in sorted((source / "parasitics").glob("*.spef")):
        if spef.name in drop:
            continue
        if spefs and spef.name in spefs:
            (target / "parasitics" / spef.name).write_text(spefs[spef.name])
        else:
            (target / "parasitics" / spef.name).symlink_to(spef)


def spef_names(text):
    """SPEF name of each design name, through the name map when there is one."""
    mapped = {}
    for index, name in re.findall(r"^(\*\d+) (\S+)$", text.split("*PORTS")[0], re.M):
        mapped[name.replace("\\", "")] = index

    # writers differ in which characters they escape
    def lookup(name):
        if name in mapped:
            return mapped[name]
        for characters in ("[]$", "[]$.", "[]", "[]$./"):
            escaped = "".join("\\" + c if c in characters else c for c in name)
            if re.search(r"[\s*]" + re.escape(escaped) + r"[\s:]", text):
                return escaped
        raise SystemExit(f"no {name} in the parasitics")
    return lookup


def net_of(netlist, instance, pin):
    found = re.search(re.escape("\\" + instance) + r"\s+\((.*?)\);", netlist, re.S)
    if not found:
        raise SystemExit(f"no instance {instance} in the netlist")
    connection = re.search(r"\." + pin + r"\(\s*(\S+?)\s*\)", found.group(1))
    if not connection:
        raise SystemExit(f"{instance} has no {pin} connection")
    return connection.group(1).lstrip("\\")


def net_block(text, spef_name):
    found = re.search(r"^\*D_NET " + re.escape(spef_name) + r" .*?^\*END\s*$", text, re.M | re.S)
    if not found:
        raise SystemExit(f"no D_NET {spef_name} in the parasitics")
    return found


def without_net(text, spef_name):
    block = net_block(text, spef_name)
    return text[:block.start()] + text[block.end():]


def heavier_net(text, spef_name, factor):
    block = net_block(text, spef_name)
    lines = block.group(0).split("\n")
    section = None
    for index, line in enumerate(lines):
        if line.startswith("*"):
            section = line.split()[0]
            continue
        parts = line.split()
        if section == "*CAP" and len(parts) in (3, 4):
            parts[-1] = f"{float(parts[-1]) * factor:g}"
            lines[index] = " ".join(parts)
    return text[:block.start()] + "\n".join(lines) + text[block.end():]


def renamed_instance(netlist, instance, new_name):
    old = "\\" + instance + " "
    if netlist.count(old) != 1:
        raise SystemExit(f"{instance} is not in the netlist exactly once")
    return netlist.replace(old, "\\" + new_name + " ")


def buffered_leaf(netlist, spef, instance):
    """The leaf's clock pin moved behind a chain of buffers, with lumped parasitics on the new nets."""
    clock = net_of(netlist, instance, "CLK")
    names = spef_names(spef)
    nets = [f"selftest_leaf_{index}" for index in range(EXTRA_BUFFERS)]
    buffers = [f"selftest_buffer_{index}" for index in range(EXTRA_BUFFERS)]
    head = re.search(re.escape("\\" + instance) + r"\s+\(", netlist)
    body_end = netlist.index(");", head.end())
    body = netlist[head.end():body_end]
    body = re.sub(r"\.CLK\(\s*\S+?\s*\)", f".CLK({nets[-1]})", body, count=1)
    netlist = netlist[:head.end()] + body + netlist[body_end:]
    cells = []
    for index, buffer in enumerate(buffers):
        source = ("\\" + clock + " ") if index == 0 and not re.fullmatch(r"\w+", clock) else (
            clock if index == 0 else nets[index - 1])
        cells.append(f" BUFx2_ASAP7_75t_R {buffer} (.A({source}),\n    .Y({nets[index]}));")
    wires = "".join(f" wire {net};\n" for net in nets)
    module_end = netlist.rindex("endmodule")
    netlist = netlist[:module_end] + wires + "\n".join(cells) + "\n" + netlist[module_end:]

    leaf_pin = names(instance) + ":CLK"
    clock_block = net_block(spef, names(clock))
    moved = re.sub(re.escape(leaf_pin) + r" I \*D \S+", f"{buffers[0]}:A I *D BUFx2_ASAP7_75t_R",
                   clock_block.group(0))
    moved = moved.replace(leaf_pin, buffers[0] + ":A")
    if moved == clock_block.group(0):
        raise SystemExit(f"no {leaf_pin} in the parasitics of {clock}")
    spef = spef[:clock_block.start()] + moved + spef[clock_block.end():]
    unit = re.search(r"^\*C_UNIT\s+(\S+)\s+(\S+)", spef, re.M)
    femtofarads = 0.5 / float(unit.group(1)) * (1e-3 if unit.group(2).upper() == "PF" else 1)
    nets_text = []
    for index, net in enumerate(nets):
        load = names(instance) + ":CLK" if index == len(nets) - 1 else buffers[index + 1] + ":A"
        nets_text.append(f"*D_NET {net} {femtofarads:g}\n*CONN\n*I {buffers[index]}:Y O\n*I {load} I\n"
                         f"*CAP\n1 {net} {femtofarads:g}\n*END\n")
    return netlist, spef.rstrip("\n") + "\n\n" + "\n".join(nets_text)


# runs

class Runner:
    def __init__(self, out):
        self.out = out
        self.problems = 0

    def run(self, name, command):
        log = self.out / f"{name}.log"
        result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
        log.write_text(result.stdout + result.stderr)
        return result.returncode, result.stdout

    def expect_fail(self, name, command, wanted, base_output):
        status, output = self.run(name, command)
        lines = output.splitlines()
        found = [line for line in lines if re.search(wanted, line)]
        in_base = [line for line in base_output.splitlines() if re.search(wanted, line)]
        if status != 0 and "CHECK FAIL" in lines and found and not in_base:
            print(f"ok    {name} fails: {found[0]}")
            return
        self.problems += 1
        print(f"wrong {name} should fail with '{wanted}'" + (" (the base shows it too)" if in_base else ""))
        for line in lines:
            print(f"      {line}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--inputs", type=Path, default=None,
                        help="folder with rxc_lane and rxc_top inputs, written from the placed databases by default")
    parser.add_argument("--corner", default="slow")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "checks" / "own" / "selftest")
    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)
    out = args.out.resolve()
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    runner = Runner(out)

    inputs = args.inputs.resolve() if args.inputs else out / "inputs"
    if args.inputs is None:
        result = subprocess.run([str(SCRIPTS / "placed_inputs.sh"), str(inputs)], capture_output=True, text=True)
        if result.returncode != 0:
            print(result.stdout + result.stderr)
            print("SELFTEST FAIL (no inputs)")
            return 1
    lane, top = inputs / "rxc_lane", inputs / "rxc_top"
    spef_file = {"slow": "SS.spef", "fast": "FF.spef"}[args.corner]
    corner = ["--corner", args.corner]

    lane_netlist = (lane / "layout" / "final.v").read_text()
    lane_spef = (lane / "parasitics" / spef_file).read_text()
    names = spef_names(lane_spef)
    bit_net = names(net_of(lane_netlist, WRITE_SYNC_BIT, "D"))

    # every check once on the inputs as they are, whose failures the bad inputs must not share
    flat = [sys.executable, str(SCRIPTS / "check_flat_timing.py"), *corner, "--mode", "func"]
    flat_shift = [sys.executable, str(SCRIPTS / "check_flat_timing.py"), *corner, "--mode", "shift"]
    clocks = [sys.executable, str(SCRIPTS / "check_clock_tree.py"), *corner]
    slew = [sys.executable, str(SCRIPTS / "check_clock_slew.py"), *corner, "--mode", "func"]
    gray = [sys.executable, str(SCRIPTS / "check_gray_bus.py"), *corner]
    cells = [sys.executable, str(SCRIPTS / "check_cell_mix.py")]
    base = {}
    for name, command in (("flat", flat + ["--lane", str(lane), "--top", str(top)]),
                          ("flat_shift", flat_shift + ["--lane", str(lane), "--top", str(top)]),
                          ("clocks", clocks + ["--lane", str(lane), "--top", str(top)]),
                          ("gray", gray + ["--lane", str(lane)]),
                          ("cells", cells + ["--lane", str(ROOT / "build/flow/rxc_lane/4_place.odb"),
                                             "--top", str(ROOT / "build/flow/rxc_top/4_place.odb")])):
        status, base[name] = runner.run(f"base_{name}", command + ["--work", str(out / f"base_{name}")])
        verdict = [line for line in base[name].splitlines() if line.startswith("CHECK ")]
        print(f"base  {name}: {verdict[-1] if verdict else 'no verdict'}")
        if not verdict:
            runner.problems += 1

    # flat timing
    missing = out / "missing_parasitics"
    level_copy(top, missing / "rxc_top", drop=(spef_file,))
    runner.expect_fail("flat_missing_parasitics",
                       flat + ["--lane", str(lane), "--top", str(missing / "rxc_top")],
                       r"^FAIL inputs: missing .*rxc_top/parasitics/" + re.escape(spef_file), base["flat"])

    removed = out / "net_removed"
    level_copy(lane, removed / "rxc_lane", spefs={spef_file: without_net(lane_spef, bit_net)})
    runner.expect_fail("flat_net_removed",
                       flat + ["--lane", str(removed / "rxc_lane"), "--top", str(top),
                               "--work", str(removed / "work")],
                       rf"^FAIL func {args.corner}: [1-9]\d* drivers unannotated", base["flat"])

    slow_bit = out / "slow_gray_bit"
    level_copy(lane, slow_bit / "rxc_lane", spefs={spef_file: heavier_net(lane_spef, bit_net, 1e6)})
    runner.expect_fail("flat_slow_gray_bit",
                       flat + ["--lane", str(slow_bit / "rxc_lane"), "--top", str(top),
                               "--work", str(slow_bit / "work_flat")],
                       rf"^FAIL func {args.corner}: setup -\S+ ps at u_lane\d/"
                       + re.escape(WRITE_SYNC_BIT) + "/D", base["flat"])

    sdc = out / "bad_sdc"
    sdc.mkdir()
    for mode in ("func", "shift"):
        text = (ROOT / "flow" / "rxc_top" / f"{mode}.sdc").read_text()
        (sdc / f"{mode}.sdc").write_text(text.replace("[get_ports scan_mode]", "[get_ports scan_mode_renamed]"))
    runner.expect_fail("flat_unreadable_mode",
                       flat + ["--lane", str(lane), "--top", str(top), "--sdc", str(sdc),
                               "--work", str(sdc / "work")],
                       rf"^FAIL func {args.corner}: cannot run: .*scan_mode_renamed", base["flat"])

    # In shift the check sets the scan flops' D pins false only where the
    # case analysis holds SE at 1; with scan_en left free it must say so.
    free_enable = out / "free_scan_enable"
    free_enable.mkdir()
    for mode in ("func", "shift"):
        text = (ROOT / "flow" / "rxc_top" / f"{mode}.sdc").read_text()
        if mode == "shift":
            held = "set_case_analysis 1 [get_ports scan_en]\n"
            if held not in text:
                print("SELFTEST FAIL (the top's shift constraints no longer hold scan_en by that line)")
                return 1
            text = text.replace(held, "")
        (free_enable / f"{mode}.sdc").write_text(text)
    runner.expect_fail("flat_shift_enable_free",
                       flat_shift + ["--lane", str(lane), "--top", str(top), "--sdc", str(free_enable),
                                     "--work", str(free_enable / "work")],
                       rf"^FAIL shift {args.corner}: [1-9]\d* of [1-9]\d* scan flops have SE not held at 1",
                       base["flat_shift"])

    # gray bus
    runner.expect_fail("gray_slow_bit", gray + ["--lane", str(slow_bit / "rxc_lane"),
                                                "--work", str(slow_bit / "work_gray")],
                       rf"^FAIL gray {args.corner}: write pointer \S+ to u_buffer_read\.u_write_sync"
                       r"\.stage\[3\]\S*: \S+ ps, over 700 ps", base["gray"])

    missing_bit = out / "missing_bit"
    renamed = renamed_instance(lane_netlist, WRITE_SYNC_BIT, WRITE_SYNC_BIT.replace("stage", "spare"))
    level_copy(lane, missing_bit / "rxc_lane", netlist=renamed)
    runner.expect_fail("gray_missing_bit", gray + ["--lane", str(missing_bit / "rxc_lane"),
                                                   "--work", str(missing_bit / "work")],
                       rf"^FAIL gray {args.corner}: write pointer has 6 first-stage bits", base["gray"])

    # clock trees
    moved = out / "moved_leaf"
    netlist, spef = buffered_leaf(lane_netlist, lane_spef, LANE_LEAF)
    level_copy(lane, moved / "rxc_lane", netlist=netlist, spefs={spef_file: spef})
    runner.expect_fail("clocks_moved_leaf",
                       clocks + ["--lane", str(moved / "rxc_lane"), "--top", str(top),
                                 "--work", str(moved / "work")],
                       rf"^FAIL clocks {args.corner}: lane_rclk\d from u_lane\d/lane_rclk .* at u_lane\d/"
                       + re.escape(LANE_LEAF) + "/CLK", base["clocks"])

    # clock slew, on inputs written from the clock tree stages (the placed
    # databases have no clock trees): a leaf clock net of the partition with
    # its wire capacitance multiplied by 10,000
    trees = out / "tree_inputs"
    result = subprocess.run([str(SCRIPTS / "placed_inputs.sh"), str(trees)], capture_output=True, text=True,
                            env=dict(os.environ, LANE_STAGE="5_cts", TOP_STAGE="5_cts"))
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        print("SELFTEST FAIL (no inputs from the clock tree stages)")
        return 1
    tree_lane, tree_top = trees / "rxc_lane", trees / "rxc_top"
    tree_netlist = (tree_lane / "layout" / "final.v").read_text()
    tree_spef = (tree_lane / "parasitics" / spef_file).read_text()
    status, base["clock_slew"] = runner.run("base_clock_slew", slew + ["--lane", str(tree_lane), "--top", str(tree_top),
                                                                      "--work", str(out / "base_clock_slew")])
    verdict = [line for line in base["clock_slew"].splitlines() if line.startswith("CHECK ")]
    print(f"base  clock_slew: {verdict[-1] if verdict else 'no verdict'}")
    if not verdict:
        runner.problems += 1
    leaf_net = spef_names(tree_spef)(net_of(tree_netlist, LANE_LEAF, "CLK"))
    heavy_clock = out / "heavy_clock_net"
    level_copy(tree_lane, heavy_clock / "rxc_lane", spefs={spef_file: heavier_net(tree_spef, leaf_net, 1e4)})
    runner.expect_fail("clock_slew_heavy_net",
                       slew + ["--lane", str(heavy_clock / "rxc_lane"), "--top", str(tree_top),
                               "--work", str(heavy_clock / "work")],
                       rf"^FAIL clock slew func {args.corner}: tree: worst \S+ ps at u_lane\d/\S+ of \d+ pins: "
                       r"[1-9]\d* pins over 320 ps", base["clock_slew"])

    # cell mix
    heavy = out / "slvt_heavy"
    heavy.mkdir()
    result = subprocess.run(["openroad", "-python", "-exit", "-no_splash", "-threads", "1",
                             str(Path(__file__).resolve()), "--slvt",
                             str(ROOT / "build/flow/rxc_lane/4_place.odb"), str(heavy / "rxc_lane.odb")],
                            capture_output=True, text=True)
    (heavy / "make.log").write_text(result.stdout + result.stderr)
    runner.expect_fail("cells_slvt_heavy",
                       cells + ["--lane", str(heavy / "rxc_lane.odb"),
                                "--top", str(ROOT / "build/flow/rxc_top/4_place.odb"), "--work", str(heavy)],
                       r"^FAIL rxc_lane: .*SLVT over 25%", base["cells"])
    runner.expect_fail("cells_missing_database",
                       cells + ["--lane", str(ROOT / "build/flow/rxc_lane/4_place.odb"),
                                "--top", str(out / "missing.odb"), "--work", str(out / "missing_database")],
                       r"^FAIL rxc_top: missing", base["cells"])

    if runner.problems:
        print(f"SELFTEST FAIL ({runner.problems})")
        return 1
    print("SELFTEST PASS")
    return 0


def swap_to_slvt(source, target):
    # every third standard cell to its SLVT master, run inside openroad
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    masters = {master.getName(): master for lib in db.getLibs() for master in lib.getMasters()}
    swapped = 0
    for index, inst in enumerate(block.getInsts()):
        name = inst.getMaster().getName()
        found = re.match(r"^(.*_ASAP7_75t_)(L|R)$", name)
        if index % 3 or not found or found.group(1) + "SL" not in masters:
            continue
        if inst.swapMaster(masters[found.group(1) + "SL"]):
            swapped += 1
    print(f"{swapped} cells swapped to SLVT")
    odb.write_db(db, target)


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "--slvt":
        swap_to_slvt(sys.argv[2], sys.argv[3])
        sys.exit(0)
    sys.exit(main())
