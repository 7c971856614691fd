import os
import re
import subprocess
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT = FLOW_HOME / "platforms" / "asap7" / "lib" / "NLDM"
SIGNOFF = ROOT / "build" / "signoff"

# corner, kit process and parasitics file of each sign-off corner
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
VTS = ("LVT", "RVT", "SLVT")
MEMORIES = ("fakeram_32x46", "fakeram7_64x256", "fakeram_256x64")
LANES = tuple(f"u_lane{index}" for index in range(4))
SESSION_SECONDS = 3600


class Report:
    def __init__(self):
        self.failures = []
        self.development = []

    def fail(self, check, message):
        self.failures.append(f"FAIL {check}: {message}")

    def note(self, check, message):
        print(f"  {check}: {message}")

    def finish(self):
        for line in self.failures:
            print(line)
        for line in self.development:
            print(f"DEVELOPMENT {line}, not a sign-off result")
        print("CHECK FAIL" if self.failures else "CHECK PASS")
        return 1 if self.failures else 0


class Level:
    """The final netlist and extracted parasitics that a sign-off run leaves."""

    def __init__(self, folder, report):
        self.folder = Path(folder).resolve()
        self.netlist = self.folder / "layout" / "final.v"
        marker = self.folder / "DEVELOPMENT"
        if marker.is_file():
            report.development.append(f"{self.folder.name}: {marker.read_text().strip()}")

    def spef(self, corner):
        return self.folder / "parasitics" / f"{CORNERS[corner]}.spef"

    def missing(self, corners):
        wanted = [self.netlist] + [self.spef(corner) for corner in corners]
        return [str(path) for path in wanted if not path.is_file()]


def liberty(corner, work):
    """The kit's Liberty of one corner, with the clock gates mended as the sign-off mends them."""
    process = CORNERS[corner]
    files = []
    for vt in VTS:
        files += [
            KIT / f"asap7sc7p5t_AO_{vt}_{process}_nldm_211120.lib.gz",
            KIT / f"asap7sc7p5t_INVBUF_{vt}_{process}_nldm_220122.lib.gz",
            KIT / f"asap7sc7p5t_OA_{vt}_{process}_nldm_211120.lib.gz",
            KIT / f"asap7sc7p5t_SIMPLE_{vt}_{process}_nldm_211120.lib.gz",
            mended(KIT / f"asap7sc7p5t_SEQ_{vt}_{process}_nldm_220123.lib", work),
        ]
    # the memories have one typical view, read at every corner
    files += [KIT / f"{memory}.lib" for memory in MEMORIES]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise CannotRun(f"no Liberty file {missing[0]}")
    return files


def mended(path, work):
    # OpenSTA lets the falling-only arc's condition of a clock gate disable
    # its default arc, so a gate held open would pass no rising edge. The
    # condition is removed in a copy.
    if not path.is_file():
        return path
    copy = work / "liberty" / path.name
    if copy.is_file() and copy.stat().st_mtime >= path.stat().st_mtime:
        return copy
    text, count = re.subn(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";', r"\1",
                          path.read_text(errors="replace"))
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(text)
    return copy


class CannotRun(Exception):
    pass


def tcl_list(items):
    return " ".join("{" + str(item) + "}" for item in items)


def session(name, work, settings, scripts, log_lines=None):
    """Runs one sta session and returns the lines it printed; raises CannotRun on any error."""
    work.mkdir(parents=True, exist_ok=True)
    lines = [f"set rxc(work) {{{work}}}", f"set rxc(root) {{{ROOT}}}"]
    for key, value in settings.items():
        if isinstance(value, (list, tuple)):
            value = tcl_list(value)
        lines.append(f"set rxc({key}) {{{value}}}")
    lines.append("if {[catch {")
    lines += [f"  source {{{ROOT / 'scripts' / script}}}" for script in scripts]
    lines.append("} message]} { puts \"ERROR $message\"; exit 1 }")
    lines.append("exit 0")
    script = work / f"{name}.tcl"
    script.write_text("\n".join(lines) + "\n")
    log = work / f"{name}.log"
    started = time.time()
    try:
        result = subprocess.run(["sta", "-no_splash", "-no_init", "-threads", "1", "-exit", str(script)],
                                capture_output=True, text=True, timeout=SESSION_SECONDS, cwd=work)
    except FileNotFoundError:
        raise CannotRun("no sta on the path")
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{name} ran longer than {SESSION_SECONDS} s")
    log.write_text(result.stdout + result.stderr)
    output = result.stdout.splitlines()
    errors = [line for line in output if line.startswith("ERROR ")]
    if result.returncode != 0 or errors:
        reason = errors[0][6:] if errors else (result.stderr.strip().splitlines()
                                               or [f"sta stopped with status {result.returncode}"])[-1]
        raise CannotRun(f"{name}: {reason[:300]} (see {log})")
    print(f"  session {name}: {time.time() - started:.0f} s")
    return output


def design_settings(lane, top, corner, work, mode_sdc, lane_sdc=None, scan_d_free=False):
    """Settings of a flat session: both netlists, the partition linked as a module."""
    parasitics = [[top.spef(corner), ""]] + [[lane.spef(corner), instance] for instance in LANES]
    settings = {
        "corner": corner,
        "liberty": liberty(corner, work),
        "netlists": [lane.netlist, top.netlist],
        "top": "rxc_top",
        "parasitics": [tcl_list(entry) for entry in parasitics],
        "sdc": mode_sdc,
        "lane_sdc": lane_sdc or "",
        "lane_sections": ["buffer pointers", "lane reset level", "buffer words"],
        "lanes": LANES,
        "scan_d_free": 1 if scan_d_free else 0,
    }
    return settings


def fields(lines, tag):
    return [line.split()[1:] for line in lines if line.split()[:1] == [tag]]


def check_annotation(lines, check, report):
    counts = fields(lines, "ANNOTATION")
    if len(counts) != 1:
        report.fail(check, "no parasitic annotation count")
        return
    if len(counts[0]) != 3:
        report.fail(check, "unparsed parasitic annotation count")
        return
    unannotated, partial, unloaded = map(int, counts[0])
    if unloaded:
        report.note(check, f"{unloaded} drivers without a load have no parasitics")
    if unannotated or partial:
        report.fail(check, f"{unannotated} drivers unannotated, {partial} partially annotated")
        for name in fields(lines, "UNANNOTATED"):
            report.note(check, f"not fully annotated: {name[0]}")
    else:
        report.note(check, "every driver annotated")
